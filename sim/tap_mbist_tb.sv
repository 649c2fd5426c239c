// ---------------------------------------------------------------------------
// tap_mbist_tb.sv    TAP and memory BIST checks through the pins
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module tap_mbist_tb;

  // =========================================================================
  // Constants
  // =========================================================================

  localparam int MACROS            = 10;
  localparam int RING_HALF_PS      = 2000;
  localparam int TCK_HALF_PS       = 20000;
  localparam int MBIST_LIMIT       = 4000;
  localparam int MBIST_WRITES      = 1024;
  localparam int MBIST_READS       = 768;
  localparam int MBIST_OPERATIONS  = MBIST_WRITES + MBIST_READS;
  localparam int RESET_NS          = 200;
  localparam int CORE_RESET_MIN    = 20;
  localparam int STATUS_POLL_EDGES = 17;
  localparam int RESTART_OFFSETS   = 10;
  localparam int RESET_CAPTURES    = 6;
  localparam int RESET_SHOWN_EDGES = 5;

  localparam bit [3:0]  IR_IDCODE       = 4'b0001;
  localparam bit [3:0]  IR_MBIST_CTRL   = 4'b1000;
  localparam bit [3:0]  IR_MBIST_STATUS = 4'b1001;
  localparam bit [3:0]  IR_BYPASS       = 4'b1111;
  localparam bit [3:0]  IR_UNUSED       = 4'b0000;
  localparam bit [3:0]  IR_CAPTURE      = 4'b0001;

  // Identification code 0x14E48001, by field
  localparam bit [3:0]  ID_VERSION      = 4'h1;
  localparam bit [15:0] ID_PART         = 16'h4E48;
  localparam bit [10:0] ID_MANUFACTURER = 11'h000;
  localparam bit [31:0] IDCODE          = 32'h14E4_8001;

  // =========================================================================
  // Device under test
  // =========================================================================

  logic         clk;
  logic         rst_n;
  logic         ring_clk;
  logic         ring_rst_n;
  logic         tck;
  logic         trst_n;
  logic         tms;
  logic         tdi;
  wire          tdo;
  logic         scan_en;
  logic [11:0]  scan_in;
  wire  [11:0]  scan_out;
  logic [511:0] s_axis_tdata;
  logic [63:0]  s_axis_tkeep;
  logic [63:0]  s_axis_tuser;
  logic         s_axis_tlast;
  logic         s_axis_tvalid;
  wire  [511:0] m_axis_tdata;
  wire  [63:0]  m_axis_tkeep;
  wire  [63:0]  m_axis_tuser;
  wire          m_axis_tlast;
  wire          m_axis_tvalid;
  logic         ring_in_valid;
  logic [47:0]  ring_in_data;
  wire          ring_out_valid;
  wire  [47:0]  ring_out_data;

  vireo_ehn dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .tck            (tck),
    .trst_n         (trst_n),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (tdo),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tkeep   (s_axis_tkeep),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tvalid  (s_axis_tvalid),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tkeep   (m_axis_tkeep),
    .m_axis_tuser   (m_axis_tuser),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tvalid  (m_axis_tvalid),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // =========================================================================
  // Run state
  // =========================================================================

  string  test_name;
  string  expect_text;
  int     expect_macro;
  int     seed;
  real    period_ns;
  int     error_count;
  longint cycle;
  longint edge_cycle;
  longint fall_cycle;
  bit [63:0] random_state;

  // Macro operation counts, written by tap_mbist_monitor
  bit     counting;
  int     writes          [MACROS];
  int     reads           [MACROS];
  longint first_operation [MACROS];
  longint last_operation  [MACROS];
  int     same_address    [MACROS];
  int     monitor_bound   [MACROS] = '{default: 0};

  function automatic bit [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic void fail(string message);
    error_count = error_count + 1;
    $display("ERROR %0.3f ns cycle %0d: %s", $realtime, cycle, message);
  endfunction

  function automatic void pass(string message);
    $display("CHECK %s", message);
  endfunction

  // =========================================================================
  // Clocks
  // =========================================================================

  real clk_high_ns;
  real clk_low_ns;
  bit  tck_running;

  always @(posedge clk)
    cycle <= cycle + 1;

  task automatic run_clk(real phase_ns);
    #(phase_ns);
    forever begin
      clk = 1'b1;
      #(clk_high_ns);
      clk = 1'b0;
      #(clk_low_ns);
    end
  endtask

  task automatic run_ring_clk(real phase_ns);
    #(phase_ns);
    forever begin
      ring_clk = 1'b1;
      #(RING_HALF_PS / 1000.0);
      ring_clk = 1'b0;
      #(RING_HALF_PS / 1000.0);
    end
  endtask

  task automatic run_tck(real phase_ns);
    #(phase_ns);
    forever begin
      if (!tck_running)
        wait (tck_running);
      tck = 1'b1;
      #(TCK_HALF_PS / 1000.0);
      tck = 1'b0;
      #(TCK_HALF_PS / 1000.0);
    end
  endtask

  // =========================================================================
  // TAP master
  // =========================================================================

  // tms and tdi change on the falling edge, tdo is sampled on the rising edge
  task automatic tap_step(bit tms_value, bit tdi_value, output bit tdo_value);
    @(negedge tck);
    fall_cycle = cycle;
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value  = tdo;
    edge_cycle = cycle;
  endtask

  task automatic tap_idle(int count);
    bit out;
    repeat (count)
      tap_step(1'b0, 1'b0, out);
  endtask

  // tck stops low after its next falling edge, and restarts with a rising
  // edge at the moment of tck_start
  task automatic tck_stop();
    @(negedge tck);
    tck_running = 1'b0;
    #(TCK_HALF_PS / 1000.0);
  endtask

  task automatic tck_start(bit tms_value);
    tms         = tms_value;
    tdi         = 1'b0;
    tck_running = 1'b1;
    @(posedge tck);
    edge_cycle  = cycle;
  endtask

  task automatic tap_trst();
    @(negedge tck);
    trst_n = 1'b0;
    tms    = 1'b1;
    repeat (2)
      @(negedge tck);
    if (tdo !== 1'b0)
      fail("tdo not 0 while trst_n is low");
    trst_n = 1'b1;
  endtask

  // Run-Test/Idle to Shift-IR and back
  task automatic tap_instruction(bit [3:0] value);
    bit       out;
    bit [3:0] captured;
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, value[i], out);
      captured[i] = out;
    end
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    if (captured !== IR_CAPTURE)
      fail($sformatf("IR capture %b, expected %b", captured, IR_CAPTURE));
  endtask

  // Run-Test/Idle to Shift-DR and back. capture_cycle is the core cycle at
  // the rising edge that leaves Capture-DR, where the register captures;
  // update_cycle the one at the falling edge in Update-DR, where the TAP
  // loads the update stage.
  longint capture_cycle;
  longint update_cycle;

  task automatic tap_data(bit [127:0] value, int length, output bit [127:0] captured);
    bit out;
    captured = '0;
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    capture_cycle = edge_cycle;
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, value[i], out);
      captured[i] = out;
    end
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    update_cycle = fall_cycle;
  endtask

  // =========================================================================
  // Power-on
  // =========================================================================

  task automatic power_on();
    // RTL assertions stay off until every reset has been held low. The core
    // reset passes a three-stage synchronizer, so from a random start the
    // logic runs unreset for the first clock edges.
    $assertoff;
    rst_n         = 1'b0;
    ring_rst_n    = 1'b0;
    trst_n        = 1'b0;
    tms           = 1'b1;
    tdi           = 1'b0;
    scan_en       = 1'b0;
    scan_in       = '0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata  = '0;
    s_axis_tkeep  = '0;
    s_axis_tuser  = '0;
    s_axis_tlast  = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data  = '0;

    // Every reset held past its minimum length
    #(RESET_NS);
    $asserton;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge tck);
    trst_n = 1'b1;
    repeat (100)
      @(negedge clk);
  endtask

  // =========================================================================
  // Run: BYPASS and IDCODE
  // =========================================================================

  task automatic check_idcode(string context_name);
    bit [127:0] pattern;
    bit [127:0] captured;
    bit [31:0]  code;

    // 64 bits shifted: the code, then the first 32 bits shifted in
    pattern = {64'd0, random32(), random32()};
    tap_data(pattern, 64, captured);
    code = captured[31:0];
    if (code !== IDCODE)
      fail($sformatf("%s: IDCODE %h, expected %h", context_name, code, IDCODE));
    if (code[0] !== 1'b1)
      fail($sformatf("%s: IDCODE bit 0 is %b, must be 1", context_name, code[0]));
    if (code[11:1] !== ID_MANUFACTURER)
      fail($sformatf("%s: manufacturer %h, expected %h", context_name, code[11:1], ID_MANUFACTURER));
    if (code[27:12] !== ID_PART)
      fail($sformatf("%s: part %h, expected %h", context_name, code[27:12], ID_PART));
    if (code[31:28] !== ID_VERSION)
      fail($sformatf("%s: version %h, expected %h", context_name, code[31:28], ID_VERSION));
    if (captured[63:32] !== pattern[31:0])
      fail($sformatf("%s: register is not 32 bits, bits 32 to 63 read %h for %h",
                     context_name, captured[63:32], pattern[31:0]));
    $display("IDCODE %s: %h (version %h, part %h, manufacturer %h, bit 0 %b)", context_name,
             code, code[31:28], code[27:12], code[11:1], code[0]);
  endtask

  task automatic check_bypass(string context_name);
    bit [127:0] pattern;
    bit [127:0] captured;
    int         length;
    int         wrong;

    // Fixed edges first, then random bits
    length  = 72;
    pattern = {32'd0, random32(), random32(), 8'b0110_1001};
    tap_data(pattern, length, captured);
    wrong = 0;
    if (captured[0] !== 1'b0)
      wrong++;
    for (int i = 1; i < length; i++) begin
      if (captured[i] !== pattern[i - 1])
        wrong++;
    end
    if (wrong != 0)
      fail($sformatf("%s: %0d of %0d bits wrong, in %h, out %h", context_name, wrong, length,
                     pattern[71:0], captured[71:0]));
    $display("BYPASS %s: in %h, out %h, %0d of %0d bits one tck late", context_name,
             pattern[71:0], captured[71:0], length - wrong, length);
  endtask

  task automatic run_tap();
    bit out;

    // IDCODE after trst_n, with no instruction scan
    tap_trst();
    tap_idle(1);
    check_idcode("after trst_n");

    // IDCODE after five tms ones from BYPASS
    tap_instruction(IR_BYPASS);
    repeat (5)
      tap_step(1'b1, 1'b0, out);
    tap_idle(1);
    check_idcode("after Test-Logic-Reset");

    // BYPASS by its code and by an unused one
    tap_instruction(IR_BYPASS);
    check_bypass("code 1111");
    tap_instruction(IR_UNUSED);
    check_bypass("code 0000");

    tap_instruction(IR_IDCODE);
    check_idcode("by instruction");
  endtask

  // =========================================================================
  // Run: memory BIST started through the TAP
  // =========================================================================

  task automatic read_status(output bit [12:0] status);
    bit [127:0] captured;
    tap_instruction(IR_MBIST_STATUS);
    tap_data('0, 13, captured);
    status = captured[12:0];
  endtask

  task automatic run_mbist();
    bit [12:0]  status;
    bit [127:0] captured;
    bit [9:0]   expect_fail;
    longint     start_cycle;
    longint     done_cycle;
    longint     before_done_cycle;
    longint     span;
    bit         running_seen;
    int         polls;
    int         bound;
    int         same_address_total;

    expect_fail = (expect_macro >= 0) ? 10'(1 << expect_macro) : 10'd0;

    tap_trst();
    tap_idle(2);
    read_status(status);
    if (status !== 13'd0)
      fail($sformatf("MBIST_STATUS %b before the start, expected 0", status));

    // Start level high
    for (int m = 0; m < MACROS; m++) begin
      writes[m]          = 0;
      reads[m]           = 0;
      first_operation[m] = -1;
      last_operation[m]  = -1;
      same_address[m]    = 0;
    end
    counting = 1'b1;
    tap_instruction(IR_MBIST_CTRL);
    tap_data(128'd1, 1, captured);
    start_cycle = update_cycle;

    // Poll done, fail and running with 3-bit scans. Each poll brackets the
    // end of the run between its capture and the one before it.
    tap_instruction(IR_MBIST_STATUS);
    before_done_cycle = start_cycle;
    done_cycle        = -1;
    running_seen      = 1'b0;
    polls             = 0;
    while (cycle - start_cycle <= 2 * MBIST_LIMIT) begin
      tap_data('0, 3, captured);
      polls++;
      if (captured[2])
        running_seen = 1'b1;
      if (captured[0]) begin
        done_cycle = capture_cycle;
        break;
      end
      before_done_cycle = capture_cycle;
    end
    counting = 1'b0;

    if (done_cycle < 0) begin
      fail($sformatf("MBIST done not read within %0d core cycles of the start", 2 * MBIST_LIMIT));
      return;
    end
    if (!running_seen)
      fail("MBIST running never read through the TAP");
    $display("FIGURE mbist_polls %0d", polls);
    $display("FIGURE mbist_done_after_min %0d", before_done_cycle - start_cycle);
    $display("FIGURE mbist_done_after_max %0d", done_cycle - start_cycle);
    if (done_cycle - start_cycle > MBIST_LIMIT)
      fail($sformatf("MBIST done read %0d core cycles after the start, limit %0d",
                     done_cycle - start_cycle, MBIST_LIMIT));
    else
      pass($sformatf("MBIST done within %0d core cycles of the start edge (limit %0d)",
                     done_cycle - start_cycle, MBIST_LIMIT));

    // Operations at every macro's pins
    bound              = 0;
    same_address_total = 0;
    for (int m = 0; m < MACROS; m++) begin
      span = last_operation[m] - first_operation[m] + 1;
      $display("MACRO %0d: %0d writes, %0d reads, cycles %0d to %0d after the start (%0d), %0d same-address cycles",
               m, writes[m], reads[m], first_operation[m] - start_cycle, last_operation[m] - start_cycle, span,
               same_address[m]);
      bound              += (monitor_bound[m] == 1);
      same_address_total += same_address[m];
      if (writes[m] != MBIST_WRITES || reads[m] != MBIST_READS)
        fail($sformatf("macro %0d: %0d writes and %0d reads, expected %0d and %0d", m,
                       writes[m], reads[m], MBIST_WRITES, MBIST_READS));
      if (span != MBIST_WRITES + MBIST_READS)
        fail($sformatf("macro %0d: operations over %0d cycles, expected %0d", m, span,
                       MBIST_WRITES + MBIST_READS));
    end
    $display("FIGURE mbist_operation_cycles %0d", last_operation[0] - first_operation[0] + 1);

    // No macro may read and write one address on one edge during the run
    if (bound != MACROS) begin
      fail($sformatf("same-address check not made: monitor bound once at %0d of %0d macros", bound, MACROS));
      $display("SAME_ADDRESS NOT CHECKED: macro pins found at %0d of %0d macros", bound, MACROS);
    end else begin
      $display("FIGURE mbist_same_address_cycles %0d", same_address_total);
      if (same_address_total != 0) begin
        fail($sformatf("%0d cycles in which a macro read and wrote one address", same_address_total));
        $display("SAME_ADDRESS FAIL: %0d read-and-write cycles on one address over %0d macros",
                 same_address_total, MACROS);
      end else begin
        $display("SAME_ADDRESS PASS: 0 read-and-write cycles on one address over %0d macros", MACROS);
      end
    end
    $display("FIGURE mbist_first_write_to_done_max %0d", done_cycle - first_operation[0]);

    // Full status
    read_status(status);
    $display("FIGURE mbist_status %b", status);
    $display("STATUS done %b, fail %b, running %b, fail macros 9..0 %b", status[0], status[1],
             status[2], status[12:3]);
    if (status[0] !== 1'b1 || status[2] !== 1'b0)
      fail($sformatf("MBIST_STATUS %b, expected done and not running", status));
    if (status[12:3] !== expect_fail || status[1] !== (expect_fail != 0))
      fail($sformatf("MBIST_STATUS %b: fail %b, fail macros %b, expected fail %b, fail macros %b (%s)",
                     status, status[1], status[12:3], expect_fail != 0, expect_fail, expect_text));
    else
      pass($sformatf("MBIST_STATUS fail macros %b as expected (%s)", status[12:3], expect_text));

    // Start level low again
    tap_instruction(IR_MBIST_CTRL);
    tap_data(128'd0, 1, captured);
  endtask

  // =========================================================================
  // Runs: status across a second run and across a core reset
  // =========================================================================

  int capture_operations;

  function automatic int macro_operations();
    return writes[0] + reads[0];
  endfunction

  function automatic bit [9:0] planted_fail();
    return 10'(1 << expect_macro);
  endfunction

  function automatic void clear_operation_counts();
    for (int m = 0; m < MACROS; m++) begin
      writes[m]          = 0;
      reads[m]           = 0;
      first_operation[m] = -1;
      last_operation[m]  = -1;
      same_address[m]    = 0;
    end
  endfunction

  // Done must come with exactly the planted macro's fail bit, and no fail
  // bit may read without done
  function automatic void check_pairing(bit [12:0] status, string context_name);
    if (status[0] && (status[12:3] !== planted_fail() || status[1] !== 1'b1))
      fail($sformatf("%s: MBIST_STATUS %b reads done with fail %b, fail macros %b, expected fail 1, fail macros %b",
                     context_name, status, status[1], status[12:3], planted_fail()));
    if (!status[0] && (status[12:3] !== 10'd0 || status[1] !== 1'b0))
      fail($sformatf("%s: MBIST_STATUS %b reads fail bits without done", context_name, status));
  endfunction

  // Select-DR through the 13-bit status scan to Update-DR
  task automatic status_from_select(output bit [12:0] status);
    bit out;
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    capture_cycle      = edge_cycle;
    capture_operations = macro_operations();
    for (int i = 0; i < 13; i++) begin
      tap_step(i == 12, 1'b0, out);
      status[i] = out;
    end
    tap_step(1'b1, 1'b0, out);
  endtask

  // One read from Update-DR or Run-Test/Idle, with no idle state between reads
  task automatic status_poll(output bit [12:0] status);
    bit out;
    tap_step(1'b1, 1'b0, out);
    status_from_select(status);
  endtask

  task automatic set_start(bit level);
    bit [127:0] captured;
    tap_data(128'(level), 1, captured);
  endtask

  // Operation counts and the same-address count over every run
  task automatic check_operations(int runs);
    int bound;
    int same_address_total;
    bound              = 0;
    same_address_total = 0;
    for (int m = 0; m < MACROS; m++) begin
      bound              += (monitor_bound[m] == 1);
      same_address_total += same_address[m];
      if (writes[m] != runs * MBIST_WRITES || reads[m] != runs * MBIST_READS)
        fail($sformatf("macro %0d: %0d writes and %0d reads in %0d runs, expected %0d and %0d", m,
                       writes[m], reads[m], runs, runs * MBIST_WRITES, runs * MBIST_READS));
    end
    if (bound != MACROS)
      fail($sformatf("same-address check not made: monitor bound once at %0d of %0d macros", bound, MACROS));
    else
      $display("FIGURE mbist_same_address_cycles %0d", same_address_total);
    if (same_address_total != 0)
      fail($sformatf("%0d cycles in which a macro read and wrote one address", same_address_total));
  endtask

  function automatic int tck_cycles();
    return int'($ceil(2.0 * TCK_HALF_PS / 1000.0 / period_ns));
  endfunction

  // Each repetition starts a run and lowers and raises the start level
  // during it, so a second run starts one core cycle after the first sets
  // done. The core holds done for that one cycle only. tck is stopped before
  // the first run's last macro operation and restarted 'offset' core cycles
  // after it, so that over the repetitions one tck edge samples the done
  // pulse. Running is low in that same cycle, so an aimed capture that reads
  // running 0 shows that the pulse was sampled. Reads follow back to back
  // until the second run's done.
  task automatic run_mbist_restart();
    bit [12:0] status;
    bit        ended;
    int        runs;
    int        target;
    int        captures;
    int        shown;
    int        sampled;
    int        polls;
    int        poll_limit;
    bit        out;

    if (expect_macro < 0) begin
      fail("this run needs a planted cell and +expect_fail=MACRO");
      return;
    end
    tap_trst();
    tap_idle(2);
    read_status(status);
    if (status !== 13'd0)
      fail($sformatf("MBIST_STATUS %b before the start, expected 0", status));

    clear_operation_counts();
    counting   = 1'b1;
    runs       = 0;
    captures   = 0;
    shown      = 0;
    sampled    = 0;
    poll_limit = 2 * MBIST_LIMIT / (STATUS_POLL_EDGES * tck_cycles()) + 2;
    for (int offset = 0; offset < RESTART_OFFSETS; offset++) begin

      // First run, armed again for a second
      tap_instruction(IR_MBIST_CTRL);
      set_start(1'b0);
      set_start(1'b1);
      set_start(1'b0);
      set_start(1'b1);
      runs   = runs + 2;
      target = MBIST_OPERATIONS * (runs - 1);

      // Reads while more than one read remains before the first run's end
      tap_instruction(IR_MBIST_STATUS);
      while (target - macro_operations() > (STATUS_POLL_EDGES + 2) * tck_cycles()) begin
        status_poll(status);
        captures++;
        check_pairing(status, $sformatf("offset %0d, first run", offset));
        if (status[0])
          fail($sformatf("offset %0d: done read during the first run", offset));
      end

      // Capture aimed at the end of the first run
      tck_stop();
      if (macro_operations() >= target) begin
        fail($sformatf("offset %0d: first run ended before tck stopped", offset));
        tck_running = 1'b1;
        return;
      end
      while (macro_operations() < target)
        @(negedge clk);
      repeat (offset)
        @(negedge clk);
      tck_start(1'b1);
      status_from_select(status);
      captures++;
      $display("AIM offset %0d: edge %0d core cycles after the last operation, capture reads %b",
               offset, offset, status);
      check_pairing(status, $sformatf("offset %0d, capture at the end of the first run", offset));
      if (!status[2])
        sampled++;
      if (status[0]) begin
        shown++;
        fail($sformatf("offset %0d: done of the first run read after the second run started (MBIST_STATUS %b)",
                       offset, status));
      end

      // Back-to-back reads through the second run
      ended = 1'b0;
      polls = 0;
      while (!ended && polls < poll_limit) begin
        status_poll(status);
        captures++;
        polls++;
        check_pairing(status, $sformatf("offset %0d, second run", offset));
        if (status[0]) begin
          ended = 1'b1;
          if (capture_operations < target + MBIST_OPERATIONS) begin
            shown++;
            fail($sformatf("offset %0d: done read %0d operations before the second run's end",
                           offset, target + MBIST_OPERATIONS - capture_operations));
          end
        end
      end
      if (!ended)
        fail($sformatf("offset %0d: second run's done not read in %0d reads", offset, polls));
      tap_step(1'b0, 1'b0, out);
    end
    counting = 1'b0;

    check_operations(runs);
    $display("FIGURE mbist_restart_runs %0d", runs);
    $display("FIGURE mbist_restart_captures %0d", captures);
    $display("FIGURE mbist_restart_done_shown %0d", shown);
    $display("FIGURE mbist_restart_pulse_sampled %0d", sampled);
    $display("RESTART %0d runs in %0d pairs, %0d captures, %0d aimed captures read running 0, %0d read done between the runs",
             runs, RESTART_OFFSETS, captures, sampled, shown);
    if (sampled == 0)
      fail("no aimed capture read running 0, so no tck edge sampled the end of a run");

    tap_instruction(IR_MBIST_CTRL);
    set_start(1'b0);
  endtask

  // Each repetition ends a failed run, stops tck, resets the core and
  // restarts tck so that the status capture falls on tck edge 'edge_index'
  // after the restart. The TAP may show the run's done and fail bits until
  // the cleared values reach the held status by the fifth edge, and never
  // done without the fail bits.
  task automatic run_mbist_reset();
    bit [12:0] status;
    bit        out;
    bit        ended;
    int        polls;
    int        poll_limit;
    bit        steps [$];
    int        parked;

    if (expect_macro < 0) begin
      fail("this run needs a planted cell and +expect_fail=MACRO");
      return;
    end
    tap_trst();
    tap_idle(2);
    clear_operation_counts();
    counting   = 1'b1;
    poll_limit = 2 * MBIST_LIMIT / (STATUS_POLL_EDGES * tck_cycles()) + 2;
    for (int edge_index = 1; edge_index <= RESET_CAPTURES; edge_index++) begin

      // A failed run, read to its end
      tap_instruction(IR_MBIST_CTRL);
      set_start(1'b0);
      set_start(1'b1);
      tap_instruction(IR_MBIST_STATUS);
      ended = 1'b0;
      polls = 0;
      while (!ended && polls < poll_limit) begin
        status_poll(status);
        polls++;
        check_pairing(status, $sformatf("edge %0d, run", edge_index));
        ended = status[0];
      end
      if (!ended) begin
        fail($sformatf("edge %0d: done not read in %0d reads", edge_index, polls));
        return;
      end
      tap_step(1'b0, 1'b0, out);

      // Park in Run-Test/Idle, Select-DR or Capture-DR
      steps.delete();
      for (int i = 3; i < edge_index; i++)
        steps.push_back(1'b0);
      steps.push_back(1'b1);
      steps.push_back(1'b0);
      steps.push_back(1'b0);
      parked = (edge_index < 3) ? 3 - edge_index : 0;
      for (int i = 0; i < parked; i++)
        tap_step(steps[i], 1'b0, out);
      tck_stop();

      // Core reset with tck stopped
      @(negedge clk);
      rst_n = 1'b0;
      repeat (CORE_RESET_MIN + 4)
        @(negedge clk);
      rst_n = 1'b1;

      // Restart; the capture falls on edge 'edge_index'
      tck_start(steps[parked]);
      for (int i = parked + 1; i < steps.size(); i++)
        tap_step(steps[i], 1'b0, out);
      for (int i = 0; i < 13; i++) begin
        tap_step(i == 12, 1'b0, out);
        status[i] = out;
      end
      tap_step(1'b1, 1'b0, out);
      tap_step(1'b0, 1'b0, out);
      $display("RESET capture on tck edge %0d after the core reset reads %b", edge_index, status);
      check_pairing(status, $sformatf("capture on tck edge %0d after a core reset", edge_index));
      if (edge_index > RESET_SHOWN_EDGES && status !== 13'd0)
        fail($sformatf("capture on tck edge %0d after a core reset reads %b, expected 0 after edge %0d",
                       edge_index, status, RESET_SHOWN_EDGES));

      // Cleared once the TAP has seen the reset
      read_status(status);
      if (status !== 13'd0)
        fail($sformatf("edge %0d: MBIST_STATUS %b a full read after the core reset, expected 0",
                       edge_index, status));
    end
    counting = 1'b0;

    check_operations(RESET_CAPTURES);
    $display("FIGURE mbist_reset_captures %0d", RESET_CAPTURES);

    tap_instruction(IR_MBIST_CTRL);
    set_start(1'b0);
  endtask

  // =========================================================================
  // Main
  // =========================================================================

  task automatic watchdog(real limit_ns);
    #(limit_ns);
    fail($sformatf("watchdog: run %s exceeded %0.0f ns", test_name, limit_ns));
    $display("TAP_MBIST FAIL");
    $finish;
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "tap";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.833;
    if (!$value$plusargs("expect_fail=%s", expect_text))
      expect_text = "none";
    expect_macro = (expect_text == "none") ? -1 : expect_text.atoi();
    if (expect_text != "none" && (expect_macro < 0 || expect_macro >= MACROS || $sformatf("%0d", expect_macro) != expect_text)) begin
      $display("ERROR +expect_fail=%s is not none or a macro index", expect_text);
      $display("TAP_MBIST FAIL");
      $finish;
    end
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'h0000_0100_0000_01B3);
    void'(random32());

    error_count = 0;
    cycle       = 0;
    counting    = 1'b0;
    clk         = 1'b0;
    ring_clk    = 1'b0;
    tck         = 1'b0;
    tck_running = 1'b1;
    clk_high_ns = real'(int'(period_ns * 1000.0) / 2) / 1000.0;
    clk_low_ns  = period_ns - clk_high_ns;

    fork
      run_clk(real'(1 + random32() % 833) / 1000.0);
      run_ring_clk(real'(1 + random32() % 4000) / 1000.0);
      run_tck(real'(1 + random32() % 40000) / 1000.0);
      watchdog((test_name == "mbist_restart") ? 300000.0 : 100000.0);
    join_none

    $display("test %s seed %0d period %0.3f ns expect_fail %s", test_name, seed, period_ns, expect_text);
    power_on();
    case (test_name)
      "tap":           run_tap();
      "mbist":         run_mbist();
      "mbist_restart": run_mbist_restart();
      "mbist_reset":   run_mbist_reset();
      default:         fail($sformatf("unknown test %s", test_name));
    endcase

    $display("SUMMARY test %s: %0d errors", test_name, error_count);
    if (error_count == 0)
      $display("TAP_MBIST PASS");
    else
      $display("TAP_MBIST FAIL");
    $finish;
  end

endmodule
