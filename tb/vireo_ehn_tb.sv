// ---------------------------------------------------------------------------
// vireo_ehn_tb.sv    Self-checking top-level testbench
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module vireo_ehn_tb;

  // =========================================================================
  // Constants
  // =========================================================================

  localparam int LATENCY          = 32;
  localparam int EXPECT_SLOTS     = 64;
  localparam int TAGS             = 65536;
  localparam int MAX_BEATS        = 32768;
  localparam int RING_HALF_PS     = 2000;
  localparam int TCK_HALF_PS      = 20000;
  localparam int RING_DELAY_LIMIT = 64;
  localparam int MBIST_LIMIT      = 4000;
  localparam int CORE_RESET_MIN   = 20;
  localparam int RING_RESET_MIN   = 4;
  localparam int QUEUE_FILL       = 24;

  // Output modes of a packet: exact, cut by reset, all or nothing while the
  // ingress opens or closes, or never
  localparam int MODE_AUTO     = 0;
  localparam int MODE_REQUIRED = 1;
  localparam int MODE_PREFIX   = 2;
  localparam int MODE_OPENING  = 3;
  localparam int MODE_CLOSING  = 4;
  localparam int MODE_DROPPED  = 5;

  // Driver actions
  localparam int ACTION_NONE          = 0;
  localparam int ACTION_RESET_ASSERT  = 1;
  localparam int ACTION_RESET_RELEASE = 2;

  // Packet kinds built here
  localparam int KIND_PLAIN      = 0;
  localparam int KIND_NOT_IPV6   = 1;
  localparam int KIND_AH         = 2;
  localparam int KIND_HBH_PAD    = 3;
  localparam int KIND_DST_REPEAT = 4;
  localparam int KIND_REORDER    = 5;
  localparam int KINDS           = 6;
  localparam int KINDS_ALL       = 6'b111111;
  localparam int KINDS_FIXED     = 6'b000111;

  // Reasons
  localparam bit [3:0] REASON_NONE     = 4'd0;
  localparam bit [3:0] REASON_AH       = 4'd1;
  localparam bit [3:0] REASON_NOT_IPV6 = 4'd6;
  localparam bit [3:0] REASON_POLICY   = 4'd8;
  localparam bit [3:0] REASON_PROTOCOL = 4'd9;

  // Ring opcodes, status and addresses
  localparam bit [1:0] OP_READ       = 2'b00;
  localparam bit [1:0] OP_WRITE      = 2'b01;
  localparam bit [1:0] OP_READ_RESP  = 2'b10;
  localparam bit [1:0] OP_WRITE_RESP = 2'b11;
  localparam bit [1:0] STATUS_OK     = 2'b00;
  localparam bit [1:0] STATUS_ERROR  = 2'b01;
  localparam bit [7:0] ADDR_HBH      = 8'h00;
  localparam bit [7:0] ADDR_DST      = 8'h01;
  localparam bit [7:0] ADDR_RT       = 8'h02;
  localparam bit [7:0] ADDR_FRAG     = 8'h03;
  localparam bit [7:0] ADDR_STATUS   = 8'h08;
  localparam bit [7:0] ADDR_COUNTERS = 8'h10;
  localparam bit [7:0] ADDR_SNAPSHOT = 8'h1F;

  // Policy at reset: HBH 3, DST 3, RT 2, FRAG 2
  localparam bit [11:0] POLICY_RESET = {3'd2, 3'd2, 3'd3, 3'd3};

  // TAP instructions
  localparam bit [3:0] IR_IDCODE       = 4'b0001;
  localparam bit [3:0] IR_MBIST_CTRL   = 4'b1000;
  localparam bit [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam bit [3:0] IR_SCAN_CTRL    = 4'b1010;
  localparam bit [3:0] IR_BYPASS       = 4'b1111;
  localparam bit [31:0] IDCODE         = {4'h1, 16'h4E48, 11'h000, 1'b1};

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
  // Run settings
  // =========================================================================

  string    test_name;
  string    case_dir;
  int       seed;
  real      period_ns;
  int       window_bytes;
  int       error_count;
  bit       verbose;

  // Loop bound kept as a variable so that the compiler does not unroll the
  // byte loops at every call site
  int       beat_bytes = 64;
  longint   cycle;
  longint   ring_cycle;

  // Random numbers (xorshift, own state so that every simulator agrees)
  bit [63:0] random_state;

  function automatic bit [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  function automatic bit [63:0] random64();
    return {random32(), random32()};
  endfunction

  // Error reporting
  function automatic void fail(string message);
    error_count = error_count + 1;
    if (error_count <= 40)
      $display("ERROR %0.3f ns cycle %0d: %s", $realtime, cycle, message);
  endfunction

  function automatic void note(string message);
    $display("NOTE  %0.3f ns: %s", $realtime, message);
  endfunction

  // =========================================================================
  // Clocks
  // =========================================================================

  real      clk_high_ns;
  real      clk_low_ns;
  bit       tck_running;

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(posedge ring_clk)
    ring_cycle <= ring_cycle + 1;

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

  // Core reset: 20 cycles and 16 ns
  function automatic int min_core_reset();
    int by_time;
    by_time = int'($ceil(16.0 / period_ns));
    return (by_time > CORE_RESET_MIN) ? by_time : CORE_RESET_MIN;
  endfunction

  task automatic clk_cycles(int count);
    repeat (count)
      @(negedge clk);
  endtask

  task automatic ring_cycles(int count);
    repeat (count)
      @(negedge ring_clk);
  endtask

  // =========================================================================
  // Stream driver
  // =========================================================================

  // One entry per core cycle: an input beat or an idle cycle, with the
  // output beat expected LATENCY cycles later.
  typedef struct {
    bit           beat;
    bit [511:0]   data;
    bit [63:0]    keep;
    bit [63:0]    user;
    bit           last;
    bit           first;
    bit           expect_out;
    bit [511:0]   out_data;
    bit [63:0]    out_keep;
    bit [63:0]    out_user;
    bit           out_last;
    bit           check_data;
    int           mode;
    int           tag;
    int           index;
    int           action;
  } slot_t;

  typedef struct {
    bit           present;
    longint       cycle;
    bit [511:0]   data;
    bit [63:0]    keep;
    bit [63:0]    user;
    bit           last;
    bit           check_data;
    int           mode;
    int           tag;
    int           index;
  } expect_t;

  slot_t    drive_queue [$];
  slot_t    stage [$];
  expect_t  expect_buffer [EXPECT_SLOTS];

  int       ingress_mode;
  int       driver_mode;
  int       next_tag;
  longint   reset_assert_at;
  longint   reset_release_at;
  int       reset_pass_cycles;
  int       reset_settle_cycles;
  bit       gate_opened;
  bit       gate_closed;
  longint   first_beat_cycle;
  longint   last_beat_cycle;
  bit       traffic_started;

  // Per packet state
  bit       packet_decided  [TAGS];
  bit       packet_accepted [TAGS];
  bit       packet_cut      [TAGS];
  bit       packet_bad      [TAGS];
  longint   packet_bits     [TAGS];
  int       packet_removed  [TAGS];
  int       packet_protocol [TAGS];

  function automatic int tag_index(int tag);
    return tag % TAGS;
  endfunction

  function automatic int new_tag(int removed, int protocol);
    int index;
    index = tag_index(next_tag);
    packet_decided[index]  = 1'b0;
    packet_accepted[index] = 1'b0;
    packet_cut[index]      = 1'b0;
    packet_bad[index]      = 1'b0;
    packet_bits[index]     = 0;
    packet_removed[index]  = removed;
    packet_protocol[index] = protocol;
    next_tag = next_tag + 1;
    return next_tag - 1;
  endfunction

  function automatic slot_t idle_slot();
    slot_t slot;
    slot = '{default: 0};
    return slot;
  endfunction

  // Core reset pin. The three-flop synchronizer keeps the core running for
  // three cycles after the pin falls and the output register may add one
  // more, so output beats due in the first three cycles must still leave,
  // the next two may leave as the head of their packet, and later ones must
  // not. Test mode bypasses the synchronizer and shortens both windows.
  function automatic void core_reset_assert();
    longint target;
    int     slot;
    rst_n              = 1'b0;
    for (int offset = reset_pass_cycles; offset <= LATENCY; offset++) begin
      target = cycle + offset;
      slot   = int'(target % EXPECT_SLOTS);
      if (expect_buffer[slot].present && expect_buffer[slot].cycle == target) begin
        if (offset < reset_settle_cycles)
          expect_buffer[slot].mode = MODE_PREFIX;
        else
          expect_buffer[slot].present = 1'b0;
      end
    end
    ingress_mode = MODE_DROPPED;
    driver_mode  = MODE_DROPPED;
    clear_expected_counters();
  endfunction

  function automatic void core_reset_release();
    rst_n        = 1'b1;
    ingress_mode = MODE_OPENING;
    gate_opened  = 1'b0;
  endfunction

  // One cycle of the driver
  function automatic void drive_slot(slot_t slot);
    int target;

    if (cycle == reset_assert_at)
      core_reset_assert();
    if (cycle == reset_release_at)
      core_reset_release();
    if (slot.action == ACTION_RESET_ASSERT)
      core_reset_assert();
    if (slot.action == ACTION_RESET_RELEASE)
      core_reset_release();

    s_axis_tvalid = slot.beat;
    s_axis_tdata  = slot.beat ? slot.data : '0;
    s_axis_tkeep  = slot.beat ? slot.keep : '0;
    s_axis_tuser  = slot.beat ? slot.user : '0;
    s_axis_tlast  = slot.beat ? slot.last : 1'b0;
    if (!slot.beat)
      return;

    if (!traffic_started)
      first_beat_cycle = cycle;
    traffic_started = 1'b1;
    last_beat_cycle = cycle;

    if (slot.first) begin
      driver_mode = (slot.mode == MODE_AUTO) ? ingress_mode : slot.mode;
      if (rst_n !== 1'b1)
        driver_mode = MODE_DROPPED;
    end
    if (rst_n !== 1'b1 || driver_mode == MODE_DROPPED || !slot.expect_out)
      return;

    target = int'((cycle + LATENCY) % EXPECT_SLOTS);
    expect_buffer[target].present    = 1'b1;
    expect_buffer[target].cycle      = cycle + LATENCY;
    expect_buffer[target].data       = slot.out_data;
    expect_buffer[target].keep       = slot.out_keep;
    expect_buffer[target].user       = slot.out_user;
    expect_buffer[target].last       = slot.out_last;
    expect_buffer[target].check_data = slot.check_data;
    expect_buffer[target].mode       = driver_mode;
    expect_buffer[target].tag        = slot.tag;
    expect_buffer[target].index      = slot.index;
  endfunction

  task automatic driver_loop();
    slot_t slot;
    forever begin
      @(negedge clk);
      if (drive_queue.size() > 0)
        slot = drive_queue.pop_front();
      else
        slot = idle_slot();
      drive_slot(slot);
    end
  endtask

  function automatic void commit_stage();
    foreach (stage[i])
      drive_queue.push_back(stage[i]);
    stage.delete();
  endfunction

  function automatic void stage_idle(int count);
    repeat (count)
      stage.push_back(idle_slot());
  endfunction

  task automatic wait_drained();
    wait (drive_queue.size() == 0);
    clk_cycles(LATENCY + 8);
  endtask

  // =========================================================================
  // Output checker
  // =========================================================================

  bit       check_enable;
  longint   beats_checked;
  longint   packets_delivered;
  longint   delivered_bits;
  longint   last_output_cycle;

  // Counters expected in the core since its last reset
  longint   expected_packets;
  longint   expected_modified;
  longint   expected_passed;
  longint   expected_removed;
  longint   expected_protocol;
  bit       removed_known;

  function automatic void clear_expected_counters();
    expected_packets  = 0;
    expected_modified = 0;
    expected_passed   = 0;
    expected_removed  = 0;
    expected_protocol = 0;
    removed_known     = 1'b1;
  endfunction

  function automatic string where(expect_t entry);
    return $sformatf("packet %0d beat %0d", entry.tag, entry.index);
  endfunction

  function automatic void compare_beat(expect_t entry);
    bit [511:0] byte_mask;
    int         index;

    index = tag_index(entry.tag);
    for (int j = 0; j < beat_bytes; j++)
      byte_mask[8*j +: 8] = {8{entry.keep[j]}};

    if (m_axis_tkeep !== entry.keep) begin
      fail($sformatf("%s tkeep %h, expected %h", where(entry), m_axis_tkeep, entry.keep));
      packet_bad[index] = 1'b1;
    end
    if (m_axis_tlast !== entry.last) begin
      fail($sformatf("%s tlast %b, expected %b", where(entry), m_axis_tlast, entry.last));
      packet_bad[index] = 1'b1;
    end
    if (m_axis_tuser[63:56] !== entry.user[63:56]) begin
      fail($sformatf("%s tuser status %h (reason %0d), expected %h (reason %0d)", where(entry),
                     m_axis_tuser[63:56], m_axis_tuser[59:56], entry.user[63:56], entry.user[59:56]));
      packet_bad[index] = 1'b1;
    end
    if (!entry.check_data)
      return;
    if (m_axis_tuser[55:0] !== entry.user[55:0]) begin
      fail($sformatf("%s tuser metadata %h, expected %h", where(entry), m_axis_tuser[55:0], entry.user[55:0]));
      packet_bad[index] = 1'b1;
    end
    if ((m_axis_tdata & byte_mask) !== (entry.data & byte_mask)) begin
      for (int w = 0; w < beat_bytes / 8; w++)
        if ((m_axis_tdata[64*w +: 64] & byte_mask[64*w +: 64]) !== (entry.data[64*w +: 64] & byte_mask[64*w +: 64]))
          fail($sformatf("%s tdata word %0d %h, expected %h", where(entry), w,
                         m_axis_tdata[64*w +: 64], entry.data[64*w +: 64]));
      packet_bad[index] = 1'b1;
    end
  endfunction

  function automatic void check_idle_outputs();
    if (m_axis_tvalid !== 1'b0) begin
      fail($sformatf("output beat where none is expected (tlast %b tkeep %h tuser %h)",
                     m_axis_tlast, m_axis_tkeep, m_axis_tuser));
      return;
    end
    if (m_axis_tdata !== '0 || m_axis_tkeep !== '0 || m_axis_tuser !== '0 || m_axis_tlast !== 1'b0)
      fail("outputs not zero while m_axis_tvalid is low");
  endfunction

  function automatic void count_delivered(expect_t entry);
    int index;
    index = tag_index(entry.tag);
    last_output_cycle = cycle;
    if (!entry.last)
      return;
    if (!packet_bad[index]) begin
      packets_delivered = packets_delivered + 1;
      delivered_bits    = delivered_bits + packet_bits[index];
    end
    if (rst_n !== 1'b1)
      return;
    expected_packets  = expected_packets + 1;
    expected_modified = expected_modified + entry.user[60];
    expected_passed   = expected_passed + (entry.user[59:56] != 4'd0);
    expected_protocol = expected_protocol + packet_protocol[index];
    if (packet_removed[index] < 0)
      removed_known = 1'b0;
    else
      expected_removed = expected_removed + packet_removed[index];
  endfunction

  function automatic void check_cycle();
    expect_t entry;
    int      slot;
    int      index;
    bit      valid;

    slot  = int'(cycle % EXPECT_SLOTS);
    entry = expect_buffer[slot];
    expect_buffer[slot].present = 1'b0;
    if (!check_enable)
      return;
    if (!(entry.present && entry.cycle == cycle)) begin
      check_idle_outputs();
      return;
    end

    index = tag_index(entry.tag);
    valid = (m_axis_tvalid === 1'b1);
    case (entry.mode)
      MODE_REQUIRED: begin
        if (!valid) begin
          fail($sformatf("%s missing", where(entry)));
          packet_bad[index] = 1'b1;
          check_idle_outputs();
        end else begin
          compare_beat(entry);
          beats_checked = beats_checked + 1;
          count_delivered(entry);
        end
      end
      MODE_PREFIX: begin
        if (!valid) begin
          packet_cut[index] = 1'b1;
          check_idle_outputs();
        end else begin
          if (packet_cut[index])
            fail($sformatf("%s leaves after the packet was cut by reset", where(entry)));
          compare_beat(entry);
          beats_checked = beats_checked + 1;
          count_delivered(entry);
        end
      end
      MODE_OPENING, MODE_CLOSING: begin
        if (!packet_decided[index]) begin
          packet_decided[index]  = 1'b1;
          packet_accepted[index] = valid;
          if (entry.index != 0)
            fail($sformatf("%s first seen output is not beat 0", where(entry)));
          if (entry.mode == MODE_OPENING) begin
            if (valid)
              gate_opened = 1'b1;
            else if (gate_opened)
              fail($sformatf("%s dropped after the ingress had opened", where(entry)));
          end else begin
            if (!valid)
              gate_closed = 1'b1;
            else if (gate_closed)
              fail($sformatf("%s accepted after the ingress had closed", where(entry)));
          end
        end
        if (packet_accepted[index]) begin
          if (!valid) begin
            fail($sformatf("%s missing from an accepted packet", where(entry)));
            check_idle_outputs();
          end else begin
            compare_beat(entry);
            beats_checked = beats_checked + 1;
            count_delivered(entry);
          end
        end else begin
          if (valid)
            fail($sformatf("%s leaves from a packet whose first beat was dropped", where(entry)));
          check_idle_outputs();
        end
      end
      default:
        check_idle_outputs();
    endcase
  endfunction

  always @(negedge clk)
    check_cycle();

  // Scan outputs are held low outside test mode
  bit        scan_check_enable;
  bit [63:0] scan_random_state;

  always @(negedge clk)
    if (scan_check_enable && scan_out !== 12'd0)
      fail($sformatf("scan_out %h outside test mode", scan_out));

  // The scan inputs change in every cycle from a sequence of their own, so
  // that the packet and ring stimulus stays the same with or without them.
  task automatic drive_scan_inputs();
    scan_random_state = random_state ^ 64'h5CA1_1AB5_0F0F_3C3C;
    forever begin
      @(negedge clk);
      scan_random_state = scan_random_state ^ (scan_random_state << 13);
      scan_random_state = scan_random_state ^ (scan_random_state >> 7);
      scan_random_state = scan_random_state ^ (scan_random_state << 17);
      scan_in = scan_random_state[43:32];
    end
  endtask

  // =========================================================================
  // Packets built from the rules of the function
  // =========================================================================

  bit [7:0] build_in  [0:4095];
  bit [7:0] build_out [0:4095];
  int       build_in_length;
  int       build_out_length;
  bit [3:0] build_reason;
  bit       build_modified;
  int       build_removed;

  function automatic void put_options_header(int at, bit [7:0] next, bit padding_only);
    build_in[at]     = next;
    build_in[at + 1] = 8'd0;
    build_in[at + 2] = padding_only ? 8'h01 : 8'h1E;
    build_in[at + 3] = 8'd4;
  endfunction

  function automatic void copy_bytes(int from, int to, int count);
    for (int i = 0; i < count; i++)
      build_out[to + i] = build_in[from + i];
  endfunction

  function automatic void set_output_plen(int length);
    build_out[4] = 8'((length - 40) >> 8);
    build_out[5] = 8'(length - 40);
  endfunction

  function automatic void build_packet(int kind, int length, bit [11:0] policy);
    bit [2:0] hbh;
    bit [2:0] dst;
    hbh = policy[2:0];
    dst = policy[5:3];

    // Fixed header
    for (int i = 0; i < length; i++)
      build_in[i] = 8'(random32());
    build_in[0] = 8'h60 | (build_in[0] & 8'h0F);
    build_in[4] = 8'((length - 40) >> 8);
    build_in[5] = 8'(length - 40);
    build_in[6] = 8'd17;
    build_in[7] = 8'd64;
    build_in_length = length;
    build_reason    = REASON_NONE;
    build_modified  = 1'b0;
    build_removed   = 0;

    // Chain
    case (kind)
      KIND_NOT_IPV6: begin
        build_in[0]  = 8'h40 | (build_in[0] & 8'h0F);
        build_reason = REASON_NOT_IPV6;
      end
      KIND_AH: begin
        build_in[6]  = 8'd51;
        build_reason = REASON_AH;
      end
      KIND_HBH_PAD: begin
        build_in[6] = 8'd0;
        put_options_header(40, 8'd17, 1'b1);
        if (hbh[2])
          build_reason = REASON_POLICY;
      end
      KIND_DST_REPEAT: begin
        build_in[6] = 8'd60;
        put_options_header(40, 8'd60, 1'b0);
        put_options_header(48, 8'd17, 1'b0);
        if (dst[2])
          build_reason = REASON_POLICY;
      end
      KIND_REORDER: begin
        build_in[6] = 8'd60;
        put_options_header(40, 8'd0, 1'b0);
        put_options_header(48, 8'd17, 1'b0);
        if (hbh[2] || dst[2])
          build_reason = REASON_POLICY;
      end
      default: ;
    endcase

    // Unchanged output
    copy_bytes(0, 0, length);
    build_out_length = length;
    if (build_reason != REASON_NONE)
      return;

    // Removals and moves
    case (kind)
      KIND_HBH_PAD: begin
        if (hbh[0]) begin
          copy_bytes(48, 40, length - 48);
          build_out[6]     = 8'd17;
          build_out_length = length - 8;
          build_removed    = 1;
        end
      end
      KIND_DST_REPEAT: begin
        if (dst[1]) begin
          copy_bytes(56, 48, length - 56);
          build_out[40]    = 8'd17;
          build_out_length = length - 8;
          build_removed    = 1;
        end
      end
      KIND_REORDER: begin
        copy_bytes(48, 40, 8);
        copy_bytes(40, 48, 8);
        build_out[6]  = 8'd0;
        build_out[40] = 8'd60;
        build_out[48] = 8'd17;
      end
      default: ;
    endcase
    set_output_plen(build_out_length);
    build_modified = (build_out_length != build_in_length) || (kind == KIND_REORDER);
  endfunction

  function automatic bit [63:0] keep_of(int length, int beat);
    int bytes;
    bytes = length - 64 * beat;
    if (bytes >= 64)
      return '1;
    return (64'd1 << bytes) - 64'd1;
  endfunction

  function automatic bit [511:0] beat_of(int which, int length, int beat);
    bit [511:0] data;
    data = '0;
    for (int j = 0; j < beat_bytes; j++)
      if (64 * beat + j < length)
        data[8*j +: 8] = (which == 0) ? build_in[64*beat + j] : build_out[64*beat + j];
    return data;
  endfunction

  // Stage the built packet; returns its tag
  function automatic int stage_packet(int mode, int idle_percent, bit protocol_error);
    int    tag;
    int    beats_in;
    int    beats_out;
    slot_t slot;

    tag       = new_tag(build_removed, protocol_error ? 1 : 0);
    beats_in  = (build_in_length + 63) / 64;
    beats_out = (build_out_length + 63) / 64;
    packet_bits[tag_index(tag)] = 64'(build_in_length) * 8;
    for (int k = 0; k < beats_in; k++) begin
      slot            = idle_slot();
      slot.beat       = 1'b1;
      slot.data       = beat_of(0, build_in_length, k);
      slot.keep       = keep_of(build_in_length, k);
      slot.user       = random64();
      slot.last       = (k == beats_in - 1);
      slot.first      = (k == 0);
      slot.mode       = mode;
      slot.tag        = tag;
      slot.index      = k;
      slot.check_data = 1'b1;
      if (k < beats_out) begin
        slot.expect_out = 1'b1;
        slot.out_data   = beat_of(1, build_out_length, k);
        slot.out_keep   = keep_of(build_out_length, k);
        slot.out_last   = (k == beats_out - 1);
        slot.out_user   = {2'b00, protocol_error && slot.out_last, build_modified, build_reason, slot.user[55:0]};
      end
      stage.push_back(slot);
      if (k < beats_in - 1 && random_range(0, 99) < idle_percent)
        stage.push_back(idle_slot());
    end
    return tag;
  endfunction

  // Random legal traffic
  bit        traffic_on;
  int        traffic_kinds;
  int        traffic_max_beats;
  int        traffic_idle_percent;
  int        traffic_gap_max;
  bit [11:0] expect_policy;

  function automatic int random_kind(int kinds);
    int kind;
    do
      kind = random_range(0, KINDS - 1);
    while (!kinds[kind]);
    return kind;
  endfunction

  function automatic void stage_random_packet(int kind, int max_beats, int mode);
    int length;
    length = random_range(65, 64 * max_beats);
    build_packet(kind, length, expect_policy);
    void'(stage_packet(mode, traffic_idle_percent, 1'b0));
    stage_idle(random_range(0, traffic_gap_max));
  endfunction

  task automatic traffic_loop();
    forever begin
      @(negedge clk);
      if (traffic_on && drive_queue.size() < QUEUE_FILL) begin
        stage_random_packet(random_kind(traffic_kinds), traffic_max_beats, MODE_AUTO);
        commit_stage();
      end
    end
  endtask

  task automatic traffic_stop();
    traffic_on = 1'b0;
    wait_drained();
  endtask

  // =========================================================================
  // Register ring master
  // =========================================================================

  bit [47:0] ring_received       [$];
  longint    ring_received_cycle [$];
  bit        ring_monitor_on;

  int        ring_reset_age;

  // Frames out; nothing leaves once the ring reset has passed its synchronizer
  always @(negedge ring_clk) begin
    ring_reset_age = (ring_rst_n === 1'b1) ? 0 : ring_reset_age + 1;
    if (ring_monitor_on && ring_rst_n === 1'b1) begin
      if (ring_out_valid === 1'b1) begin
        ring_received.push_back(ring_out_data);
        ring_received_cycle.push_back(ring_cycle);
      end else if (ring_out_valid !== 1'b0) begin
        fail("ring_out_valid unknown");
      end else if (ring_out_data !== '0) begin
        fail($sformatf("ring_out_data %h while ring_out_valid is low", ring_out_data));
      end
    end
    if (ring_monitor_on && ring_reset_age > RING_RESET_MIN && ring_out_valid !== 1'b0)
      fail("ring frame sent during ring reset");
  end

  function automatic bit [47:0] frame(bit [1:0] opcode, bit [1:0] status, bit [3:0] hop,
                                      bit [7:0] address, bit [31:0] data);
    return {opcode, status, hop, address, data};
  endfunction

  function automatic void ring_flush();
    ring_received.delete();
    ring_received_cycle.delete();
  endfunction

  function automatic void ring_expect_quiet(string context_name);
    if (ring_received.size() != 0) begin
      fail($sformatf("unexpected ring frame %h before %s", ring_received[0], context_name));
      ring_flush();
    end
  endfunction

  // Send one frame in this ring cycle (called at a falling edge)
  task automatic ring_send_now(bit [47:0] data, output longint sent);
    ring_in_valid = 1'b1;
    ring_in_data  = data;
    sent          = ring_cycle;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
  endtask

  // Send one frame in the next ring cycle; returns that ring cycle
  task automatic ring_send(bit [47:0] data, output longint sent);
    @(negedge ring_clk);
    ring_send_now(data, sent);
  endtask

  // Wait for one frame until the ring cycle limit
  task automatic ring_receive(longint limit, output bit got, output bit [47:0] data, output longint at);
    got  = 1'b0;
    data = '0;
    at   = 0;
    while (ring_cycle <= limit + 1) begin
      @(posedge ring_clk);
      if (ring_received.size() > 0) begin
        got  = 1'b1;
        data = ring_received.pop_front();
        at   = ring_received_cycle.pop_front();
        return;
      end
    end
  endtask

  // One request and its response; latency in ring cycles
  task automatic ring_access(bit write, bit [7:0] address, bit [31:0] data,
                             output bit got, output bit [1:0] status, output bit [31:0] read_data,
                             output int latency);
    bit [47:0] response;
    longint    sent;
    longint    at;

    ring_expect_quiet($sformatf("access to %h", address));
    ring_send(frame(write ? OP_WRITE : OP_READ, STATUS_OK, 4'd0, address, data), sent);
    ring_receive(sent + RING_DELAY_LIMIT + 1, got, response, at);
    status    = response[45:44];
    read_data = response[31:0];
    latency   = int'(at - sent);
    if (!got)
      return;
    if (response[47:46] != (write ? OP_WRITE_RESP : OP_READ_RESP) || response[43:40] != 4'd0 ||
        response[39:32] != address)
      fail($sformatf("ring response %h to request at %h", response, address));
  endtask

  // Access that must be answered
  task automatic ring_must(bit write, bit [7:0] address, bit [31:0] data,
                           output bit [1:0] status, output bit [31:0] read_data, output int latency);
    bit got;
    ring_access(write, address, data, got, status, read_data, latency);
    if (!got)
      fail($sformatf("no ring response to %s of %h", write ? "write" : "read", address));
  endtask

  task automatic ring_read_expect(bit [7:0] address, bit [1:0] want_status, bit [31:0] want_data,
                                  bit [31:0] mask);
    bit [1:0]  status;
    bit [31:0] data;
    int        latency;
    ring_must(1'b0, address, 32'd0, status, data, latency);
    if (status != want_status || (data & mask) != (want_data & mask))
      fail($sformatf("ring read %h: status %0d data %h, expected status %0d data %h",
                     address, status, data, want_status, want_data & mask));
    if (latency != 1)
      fail($sformatf("ring read %h answered after %0d ring cycles", address, latency));
  endtask

  // Policy write answered OK within the limit
  task automatic ring_write_policy(bit [7:0] address, bit [2:0] value);
    bit [1:0]  status;
    bit [31:0] data;
    int        latency;
    ring_must(1'b1, address, 32'(value), status, data, latency);
    if (status != STATUS_OK || data != 32'(value))
      fail($sformatf("policy write %h: status %0d echo %h", address, status, data));
    expect_policy[3*address[1:0] +: 3] = (address[1]) ? {value[2:1], 1'b0} : value;
  endtask

  function automatic bit [31:0] policy_register(bit [11:0] policy, int index);
    bit [2:0] value;
    value = policy[3*index +: 3];
    if (index >= 2)
      value[0] = 1'b0;
    return 32'(value);
  endfunction

  task automatic ring_check_policy_registers(bit [11:0] policy);
    for (int i = 0; i < 4; i++)
      ring_read_expect(8'(i), STATUS_OK, policy_register(policy, i), 32'hFFFF_FFFF);
  endtask

  // Status register until the core is ready
  task automatic wait_core_ready(int limit_ring_cycles);
    bit [1:0]  status;
    bit [31:0] data;
    int        latency;
    longint    stop;
    stop = ring_cycle + limit_ring_cycles;
    forever begin
      ring_must(1'b0, ADDR_STATUS, 32'd0, status, data, latency);
      if (status == STATUS_OK && data[0])
        break;
      if (ring_cycle > stop) begin
        fail("core not ready in time");
        break;
      end
    end
    ingress_mode = MODE_REQUIRED;
  endtask

  // Snapshot, then the five counters
  bit [31:0] snapshot_values [5];

  task automatic ring_snapshot();
    bit [1:0]  status;
    bit [31:0] data;
    int        latency;
    ring_must(1'b1, ADDR_SNAPSHOT, 32'd0, status, data, latency);
    if (status != STATUS_OK)
      fail($sformatf("snapshot status %0d", status));
    for (int i = 0; i < 5; i++) begin
      ring_must(1'b0, ADDR_COUNTERS + 8'(i), 32'd0, status, data, latency);
      if (status != STATUS_OK || latency != 1)
        fail($sformatf("counter %0d read status %0d after %0d ring cycles", i, status, latency));
      snapshot_values[i] = data;
    end
  endtask

  task automatic check_counters(string context_name);
    bit [31:0] want     [5];
    string     names    [5];
    names = '{"packets", "modified", "passed", "headers_removed", "protocol_errors"};
    want  = '{32'(expected_packets), 32'(expected_modified), 32'(expected_passed),
              32'(expected_removed), 32'(expected_protocol)};
    ring_snapshot();
    for (int i = 0; i < 5; i++) begin
      if (i == 3 && !removed_known)
        continue;
      if (snapshot_values[i] != want[i])
        fail($sformatf("%s: counter %s %0d, expected %0d", context_name, names[i], snapshot_values[i], want[i]));
    end
    if (verbose)
      note($sformatf("%s: counters %0d %0d %0d %0d %0d", context_name, snapshot_values[0],
                     snapshot_values[1], snapshot_values[2], snapshot_values[3], snapshot_values[4]));
  endtask

  // =========================================================================
  // TAP master
  // =========================================================================

  task automatic tap_step(bit tms_value, bit tdi_value, output bit tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
    #1;
    if (tdo !== tdo_value)
      fail("tdo changed after the rising edge of tck");
  endtask

  task automatic tap_reset();
    @(negedge tck);
    trst_n = 1'b0;
    tms    = 1'b1;
    @(negedge tck);
    if (tdo !== 1'b0)
      fail("tdo not 0 while trst_n is asserted");
    @(negedge tck);
    trst_n = 1'b1;
  endtask

  task automatic tap_idle(int count);
    bit out;
    repeat (count)
      tap_step(1'b0, 1'b0, out);
  endtask

  // tck stops low after its next falling edge. tck_restart gives a rising
  // edge at once, with tms set beforehand.
  task automatic tck_stop();
    @(negedge tck);
    tck_running = 1'b0;
    #(TCK_HALF_PS / 1000.0);
  endtask

  task automatic tck_restart(bit tms_value);
    tms         = tms_value;
    tdi         = 1'b0;
    tck_running = 1'b1;
    @(posedge tck);
    #1;
  endtask

  // From Run-Test/Idle through Shift-IR and back
  task automatic tap_shift_ir(bit [3:0] value, output bit [3:0] captured);
    bit out;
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
  endtask

  // From Run-Test/Idle through Shift-DR and back
  task automatic tap_shift_dr(bit [63:0] value, int length, output bit [63:0] captured);
    bit out;
    captured = '0;
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, value[i], out);
      captured[i] = out;
    end
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
  endtask

  task automatic tap_instruction(bit [3:0] value);
    bit [3:0] captured;
    tap_shift_ir(value, captured);
    if (captured !== 4'b0001)
      fail($sformatf("IR capture %b, expected 0001", captured));
  endtask

  task automatic tap_check_bypass(string context_name);
    bit [63:0] pattern;
    bit [63:0] captured;
    pattern = {random32(), random32()};
    tap_shift_dr(pattern, 16, captured);
    if (captured[15:0] !== {pattern[14:0], 1'b0})
      fail($sformatf("%s: bypass shifted %h from %h", context_name, captured[15:0], pattern[15:0]));
  endtask

  task automatic tap_check_idcode(string context_name);
    bit [63:0] captured;
    tap_shift_dr(64'd0, 32, captured);
    if (captured[31:0] !== IDCODE)
      fail($sformatf("%s: IDCODE %h, expected %h", context_name, captured[31:0], IDCODE));
  endtask

  task automatic tap_mbist_status(output bit [12:0] status);
    bit [63:0] captured;
    tap_instruction(IR_MBIST_STATUS);
    tap_shift_dr(64'd0, 13, captured);
    status = captured[12:0];
  endtask

  // =========================================================================
  // Vector files
  // =========================================================================

  logic [651:0] stim_memory   [0:MAX_BEATS];
  logic [659:0] expect_memory [0:MAX_BEATS];
  logic [2:0]   policy_memory [0:3];
  int           stim_count;
  int           expect_count;
  int           output_of_input [MAX_BEATS];
  longint       vector_protocol_errors;

  function automatic bit file_exists(string name);
    int handle;
    handle = $fopen(name, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  function automatic bit load_case(string name);
    string stim_name;
    string expect_name;
    stim_name   = {case_dir, "/", name, ".stim.hex"};
    expect_name = {case_dir, "/", name, ".expect.hex"};
    if (!file_exists(stim_name) || !file_exists(expect_name)) begin
      fail($sformatf("vector files %s and %s not found", stim_name, expect_name));
      return 1'b0;
    end
    stim_memory[0]   = '1;
    expect_memory[0] = '1;
    $readmemh(stim_name, stim_memory);
    $readmemh(expect_name, expect_memory);
    if (stim_memory[0] === '1 || expect_memory[0] === '1 || $isunknown(stim_memory[0]) ||
        $isunknown(expect_memory[0]) || stim_memory[0] > MAX_BEATS || expect_memory[0] > MAX_BEATS ||
        stim_memory[0] == 0) begin
      fail($sformatf("vector files of %s unreadable or too long", name));
      return 1'b0;
    end
    stim_count   = int'(stim_memory[0]);
    expect_count = int'(expect_memory[0]);
    for (int i = 0; i < stim_count; i++)
      output_of_input[i] = -1;
    for (int j = 1; j <= expect_count; j++) begin
      int input_index;
      if ($isunknown(expect_memory[j])) begin
        fail($sformatf("%s expect line %0d unreadable", name, j));
        return 1'b0;
      end
      input_index = int'(expect_memory[j][659:644]);
      if (input_index >= stim_count || (j > 1 && input_index <= int'(expect_memory[j - 1][659:644]))) begin
        fail($sformatf("%s expect line %0d: input index %0d out of order", name, j, input_index));
        return 1'b0;
      end
      output_of_input[input_index] = j;
    end
    for (int i = 1; i <= stim_count; i++)
      if ($isunknown(stim_memory[i])) begin
        fail($sformatf("%s stim line %0d unreadable", name, i));
        return 1'b0;
      end
    note($sformatf("%s: %0d input beats, %0d output beats", name, stim_count, expect_count));
    return 1'b1;
  endfunction

  function automatic bit load_policy(string name);
    string policy_name;
    policy_name = {case_dir, "/", name, ".policy.hex"};
    if (!file_exists(policy_name))
      return 1'b0;
    for (int i = 0; i < 4; i++)
      policy_memory[i] = 'x;
    $readmemh(policy_name, policy_memory);
    for (int i = 0; i < 4; i++)
      if ($isunknown(policy_memory[i])) begin
        fail($sformatf("%s line %0d unreadable", policy_name, i));
        return 1'b0;
      end
    return 1'b1;
  endfunction

  // Stage the whole case. Framing follows the stream rules of the function:
  // a packet ends at tlast or at a gap of two idle cycles, and a start less
  // than two cycles after the previous start is an early start. A cut packet
  // of at least 40 + WINDOW_BYTES received bytes has no guaranteed content,
  // so only tlast, tkeep and the tuser status of its beats are compared.
  // Jitter adds idle cycles only before a start that follows tlast and is
  // not early, which leaves every packet's outcome unchanged.
  function automatic void stage_case(int jitter_percent);
    int     first_beat   [$];
    int     received     [$];
    bit     cut          [$];
    int     packet_of    [MAX_BEATS];
    bit     early        [$];
    bit     previous_last;
    longint position;
    longint start_position;
    int     packets;
    bit [651:0] word;

    // Framing pass
    previous_last  = 1'b1;
    position       = -1;
    start_position = -100;
    packets        = 0;
    for (int i = 0; i < stim_count; i++) begin
      int gap;
      bit start;
      word     = stim_memory[i + 1];
      gap      = int'(word[651:644]);
      position = position + gap + 1;
      start    = previous_last || (gap >= 2);
      if (!previous_last && gap >= 2)
        cut[packets - 1] = 1'b1;
      if (start) begin
        early.push_back(position - start_position < 2);
        start_position = position;
        first_beat.push_back(i);
        received.push_back(0);
        cut.push_back(1'b0);
        packets = packets + 1;
      end
      packet_of[i] = packets - 1;
      received[packets - 1] = received[packets - 1] + $countones(word[639:576]);
      previous_last = word[640];
    end
    if (!previous_last)
      cut[packets - 1] = 1'b1;

    // Staging pass
    vector_protocol_errors = 0;
    begin
      int tags [$];
      for (int p = 0; p < packets; p++) begin
        int protocol;
        protocol = int'(cut[p]) + int'(early[p]);
        vector_protocol_errors = vector_protocol_errors + protocol;
        tags.push_back(new_tag(-1, protocol));
      end
      for (int i = 0; i < stim_count; i++) begin
        slot_t      slot;
        int         p;
        int         gap;
        int         j;
        bit [659:0] out;
        word = stim_memory[i + 1];
        p    = packet_of[i];
        gap  = int'(word[651:644]);
        if (i == first_beat[p] && p > 0 && !cut[p - 1] && !early[p] && random_range(0, 99) < jitter_percent)
          gap = gap + random_range(1, 3);
        stage_idle(gap);
        slot            = idle_slot();
        slot.beat       = 1'b1;
        slot.data       = word[511:0];
        slot.user       = word[575:512];
        slot.keep       = word[639:576];
        slot.last       = word[640];
        slot.first      = (i == first_beat[p]);
        slot.mode       = MODE_REQUIRED;
        slot.tag        = tags[p];
        slot.index      = i - first_beat[p];
        slot.check_data = !(cut[p] && received[p] >= 40 + window_bytes);
        packet_bits[tag_index(tags[p])] = packet_bits[tag_index(tags[p])] + 64'($countones(slot.keep)) * 8;
        j = output_of_input[i];
        if (j > 0) begin
          out             = expect_memory[j];
          slot.expect_out = 1'b1;
          slot.out_data   = out[511:0];
          slot.out_user   = out[575:512];
          slot.out_keep   = out[639:576];
          slot.out_last   = out[640];
        end
        stage.push_back(slot);
      end
    end
  endfunction

  // =========================================================================
  // Start-up
  // =========================================================================

  task automatic power_on();
    rst_n         = 1'b0;
    ring_rst_n    = 1'b0;
    trst_n        = 1'b0;
    tms           = 1'b1;
    tdi           = 1'b0;
    scan_en       = 1'b0;
    scan_in       = 12'd0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata  = '0;
    s_axis_tkeep  = '0;
    s_axis_tuser  = '0;
    s_axis_tlast  = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data  = '0;

    // All three resets at least their minimum length, released in random order
    #(60.0 + random_range(0, 40));
    fork
      begin
        #(random_range(0, 30));
        @(negedge tck);
        trst_n = 1'b1;
      end
      begin
        #(random_range(0, 30));
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
      begin
        #(random_range(0, 30));
        @(negedge clk);
        core_reset_release();
      end
    join
    ring_monitor_on   = 1'b1;
    scan_check_enable = 1'b1;

    // The ring synchronizer may still hold the node for a few cycles
    ring_cycles(8);
    wait_core_ready(400);
  endtask

  // =========================================================================
  // Run: vector replay
  // =========================================================================

  // Throughput: input bits (tkeep bytes times 8) of the packets delivered
  // exactly, divided by the time from the start of the first input beat's
  // cycle to the end of the last input beat's cycle at +period_ns. Traffic of
  // full beats at one beat a cycle gives 512 bits / 0.833 ns = 614.6 Gb/s.
  task automatic run_vectors(string name, int jitter_percent, bit throughput);
    real    gbps;
    real    span_ns;
    longint checked_before;
    longint protocol_before;

    if (!load_case(name))
      return;
    if (load_policy(name)) begin
      for (int i = 0; i < 4; i++)
        ring_write_policy(8'(i), policy_memory[i]);
      ring_check_policy_registers(expect_policy);
    end else if (name.substr(0, 5) == "policy") begin
      fail($sformatf("policy file of the %s case not found", name));
      return;
    end

    checked_before    = beats_checked;
    protocol_before   = expected_protocol;
    traffic_started   = 1'b0;
    delivered_bits    = 0;
    stage_case(jitter_percent);
    commit_stage();
    wait_drained();
    clk_cycles(4);

    if (beats_checked - checked_before != expect_count)
      fail($sformatf("%s: %0d output beats checked of %0d", name, beats_checked - checked_before, expect_count));
    if (expected_protocol - protocol_before != vector_protocol_errors)
      fail($sformatf("%s: protocol errors of delivered packets %0d, of the stream %0d",
                     name, expected_protocol - protocol_before, vector_protocol_errors));
    check_counters(name);

    if (throughput) begin
      span_ns = real'(last_beat_cycle - first_beat_cycle + 1) * period_ns;
      gbps    = real'(delivered_bits) / span_ns;
      $display("FIGURE throughput_gbps %0.1f", gbps);
      $display("FIGURE cycles %0d", last_output_cycle - first_beat_cycle + 1);
      $display("FIGURE workload_start_ns %0.1f", real'(first_beat_cycle) * period_ns);
      $display("FIGURE workload_end_ns %0.1f", real'(last_output_cycle) * period_ns);
      if (gbps < 614.0)
        fail($sformatf("throughput %0.1f Gb/s below 614", gbps));
    end
  endtask

  // =========================================================================
  // Run: core reset alone
  // =========================================================================

  // Packets that must leave under the new policy once the ingress reopens
  function automatic void stage_policy_packets(int count, int mode);
    for (int i = 0; i < count; i++) begin
      build_packet(KIND_HBH_PAD, 64 * random_range(4, 8), expect_policy);
      void'(stage_packet(mode, traffic_idle_percent, 1'b0));
    end
  endfunction

  // First ring access after the release, then the status poll
  task automatic ring_after_core_release(bit [7:0] address, bit [2:0] value);
    bit [1:0]  status;
    bit [31:0] data;
    int        latency;
    @(negedge ring_clk);
    ring_must(1'b1, address, 32'(value), status, data, latency);
    if (data != 32'(value))
      fail($sformatf("write after core reset echoed %h", data));
    wait_core_ready(100);
  endtask

  task automatic reset_release_sweep();
    int beats;
    beats = 6;
    for (int position = -1; position < beats; position++) begin
      int length;

      // Traffic, then the reset asserted inside a packet
      stage.delete();
      for (int i = 0; i < 3; i++)
        stage_random_packet(random_kind(KINDS_ALL), 6, MODE_AUTO);
      build_packet(KIND_PLAIN, 64 * 6, expect_policy);
      void'(stage_packet(MODE_AUTO, 0, 1'b0));
      stage[stage.size() - 1 - random_range(0, 4)].action = ACTION_RESET_ASSERT;

      // Packets through the reset, release in beat 'position' of a packet
      length = min_core_reset() + random_range(0, 8);
      while (length > 0) begin
        build_packet(KIND_PLAIN, 64 * beats, expect_policy);
        void'(stage_packet(MODE_AUTO, 0, 1'b0));
        length = length - beats;
      end
      if (position < 0) begin
        stage_idle(1);
        stage[stage.size() - 1].action = ACTION_RESET_RELEASE;
        stage_policy_packets(1, MODE_AUTO);
      end else begin
        build_packet(KIND_PLAIN, 64 * beats, expect_policy);
        void'(stage_packet(MODE_AUTO, 0, 1'b0));
        stage[stage.size() - beats + position].action = ACTION_RESET_RELEASE;
      end

      // Policy-sensitive packets until well after the reopening
      stage_policy_packets(60, MODE_AUTO);
      commit_stage();
      wait (rst_n === 1'b0);
      wait (rst_n === 1'b1);
      ring_after_core_release(ADDR_HBH, expect_policy[2:0]);
      wait_drained();
      stage_policy_packets(2, MODE_AUTO);
      commit_stage();
      wait_drained();
      check_counters($sformatf("release in beat %0d", position));
    end
  endtask

  // Reset asserted inside a long packet with an idle cycle after every beat
  // and released while the packet still arrives. Each idle cycle under the
  // reset ends the framed packet, so the following beat opens a packet that
  // started before the release and must be dropped with the rest of it.
  task automatic core_reset_split_packet();
    int beats;
    int base;
    int assert_slot;
    int release_slot;

    beats = 60;
    for (int round = 0; round < 4; round++) begin

      // Traffic, then the split packet
      stage.delete();
      for (int i = 0; i < 2; i++)
        stage_random_packet(random_kind(KINDS_ALL), 6, MODE_AUTO);
      build_packet(KIND_PLAIN, 64 * beats - random_range(0, 63), expect_policy);
      base = stage.size();
      void'(stage_packet(MODE_AUTO, 100, 1'b0));

      // Assert on a beat or an idle cycle, release on either as well
      assert_slot  = base + 2 * random_range(2, 6) + round % 2;
      release_slot = assert_slot + min_core_reset() + random_range(0, 8);
      if ((release_slot - base) % 2 != round / 2)
        release_slot = release_slot + 1;
      stage[assert_slot].action  = ACTION_RESET_ASSERT;
      stage[release_slot].action = ACTION_RESET_RELEASE;

      // Packets that leave whole or not at all, then a poll until ready
      stage_policy_packets(40, MODE_AUTO);
      commit_stage();
      wait (rst_n === 1'b0);
      wait (rst_n === 1'b1);
      ring_after_core_release(ADDR_DST, expect_policy[5:3]);
      wait_drained();

      // Normal packets, all of which must leave exactly
      for (int i = 0; i < 12; i++)
        stage_random_packet(random_kind(KINDS_ALL), 6, MODE_AUTO);
      commit_stage();
      wait_drained();
      check_counters($sformatf("packet split by a core reset, round %0d", round));
    end
  endtask

  // Core reset at each cycle of a policy write or a snapshot
  task automatic core_reset_handshake_sweep();
    for (int offset = 0; offset < 48; offset += 3) begin
      bit        snapshot;
      bit [2:0]  value;
      bit [47:0] response;
      longint    sent;
      longint    at;
      bit        got;
      int        length;

      snapshot = (offset % 2) == 1;
      value    = expect_policy[2] ? 3'd3 : 3'd7;
      length   = min_core_reset() + random_range(0, 4);
      traffic_kinds = KINDS_FIXED;
      traffic_on    = 1'b1;
      clk_cycles(random_range(10, 40));

      // Request, then the reset at the offset in core cycles
      ring_expect_quiet("handshake sweep");
      fork
        ring_send(frame(OP_WRITE, STATUS_OK, 4'd0, snapshot ? ADDR_SNAPSHOT : ADDR_HBH, 32'(value)), sent);
        begin
          @(negedge ring_clk);
          reset_assert_at  = cycle + offset + 1;
          reset_release_at = reset_assert_at + length;
        end
      join
      ring_receive(sent + RING_DELAY_LIMIT + 1, got, response, at);
      if (!got)
        fail($sformatf("no response to a request met by core reset at offset %0d", offset));
      else if (response[45:44] != STATUS_OK && response[45:44] != STATUS_ERROR)
        fail($sformatf("response %h to a request met by core reset", response));
      wait (rst_n === 1'b1);
      traffic_on = 1'b0;
      if (!snapshot)
        expect_policy[2:0] = value;

      // The written value holds and applies after the reload
      wait_core_ready(100);
      wait_drained();
      ring_check_policy_registers(expect_policy);
      stage_policy_packets(2, MODE_AUTO);
      commit_stage();
      wait_drained();
      check_counters($sformatf("core reset at handshake offset %0d", offset));
    end
  endtask

  // Long reset: the ring answers with ERROR for core state
  task automatic core_reset_long();
    bit [1:0]  status;
    bit [31:0] data;
    int        latency;

    reset_assert_at = cycle + 2;
    wait (rst_n === 1'b0);
    ring_cycles(8);
    ring_must(1'b1, ADDR_SNAPSHOT, 32'd0, status, data, latency);
    if (status != STATUS_ERROR || latency != 1)
      fail("snapshot during core reset not answered with ERROR in the next cycle");
    for (int i = 0; i < 5; i++)
      ring_read_expect(ADDR_COUNTERS + 8'(i), STATUS_ERROR, 32'd0, 32'd0);
    ring_read_expect(ADDR_STATUS, STATUS_OK, 32'd0, 32'd1);
    ring_must(1'b1, ADDR_DST, 32'd7, status, data, latency);
    if (status != STATUS_ERROR || data != 32'd7 || latency != 1)
      fail($sformatf("policy write during core reset: status %0d echo %h", status, data));
    expect_policy[5:3] = 3'd7;
    ring_read_expect(ADDR_DST, STATUS_OK, 32'd7, 32'hFFFF_FFFF);
    reset_release_at = cycle + 4;
    wait (rst_n === 1'b1);
    wait_core_ready(100);
    build_packet(KIND_DST_REPEAT, 64 * 3, expect_policy);
    void'(stage_packet(MODE_AUTO, 0, 1'b0));
    commit_stage();
    wait_drained();
    check_counters("after a long core reset");
  endtask

  task automatic run_reset_core();
    traffic_kinds = KINDS_ALL;
    ring_write_policy(ADDR_HBH, 3'd7);
    reset_release_sweep();
    core_reset_split_packet();
    core_reset_handshake_sweep();
    core_reset_long();
  endtask

  // =========================================================================
  // Run: ring reset alone and both resets
  // =========================================================================

  task automatic ring_reset_pulse(int length);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    ring_cycles(length);
    ring_rst_n = 1'b1;
  endtask

  // First access after the ring reset: the synchronizer may still hold the
  // node in reset, so a lost request is allowed there, a wrong answer never.
  task automatic ring_first_access(bit [11:0] policy);
    bit [47:0] response;
    longint    sent;
    longint    at;
    bit        got;
    if (ring_clk !== 1'b0)
      @(negedge ring_clk);
    ring_flush();
    ring_send_now(frame(OP_READ, STATUS_OK, 4'd0, ADDR_HBH, 32'd0), sent);
    ring_receive(sent + 8, got, response, at);
    if (got && (response[47:46] != OP_READ_RESP || response[45:44] != STATUS_OK ||
                response[31:0] != policy_register(policy, 0) || at != sent + 1))
      fail($sformatf("first ring access after reset answered %h after %0d", response, at - sent));
    ring_check_policy_registers(policy);
  endtask

  task automatic run_reset_ring();
    int cleared_after_count;

    cleared_after_count  = 0;
    traffic_kinds        = KINDS_FIXED;
    traffic_on           = 1'b1;
    for (int offset = 0; offset < 14; offset++) begin
      bit        snapshot;
      longint    sent;
      snapshot = offset % 2;

      // Non-default policy first
      ring_write_policy(ADDR_HBH, 3'd7);
      ring_write_policy(ADDR_DST, 3'd4);

      // Request, ring reset at the offset
      ring_expect_quiet("ring reset sweep");
      fork
        ring_send(frame(OP_WRITE, STATUS_OK, 4'd0, snapshot ? ADDR_SNAPSHOT : ADDR_FRAG, 32'd6), sent);
        begin
          ring_cycles(offset);
          ring_reset_pulse((offset % 4 < 2) ? RING_RESET_MIN : RING_RESET_MIN + 8);
        end
      join
      expect_policy = POLICY_RESET;
      ring_first_access(POLICY_RESET);

      // The ring reset clears the snapshot registers, and they read 0 until
      // the next snapshot while the core still holds its last copy
      for (int i = 0; i < 5; i++)
        ring_read_expect(ADDR_COUNTERS + 8'(i), STATUS_OK, 32'd0, 32'hFFFF_FFFF);
      if (snapshot_values[0] != 32'd0)
        cleared_after_count++;

      // The core reloads the reset policy and keeps its traffic
      ring_cycles(100);
      traffic_kinds = KINDS_ALL;
      ring_cycles(40);
      traffic_kinds = KINDS_FIXED;
      traffic_on    = 1'b0;
      wait_drained();
      check_counters($sformatf("ring reset at handshake offset %0d", offset));
      traffic_on    = 1'b1;
    end
    if (cleared_after_count == 0)
      fail("no ring reset came after a snapshot with a packet count, so the clear of the snapshot registers is not tested");
    traffic_stop();
    ring_read_expect(ADDR_STATUS, STATUS_OK, 32'd1, 32'd3);
  endtask

  task automatic run_reset_both();
    // Random start state
    ring_write_policy(ADDR_HBH, 3'(random_range(0, 7)));
    ring_write_policy(ADDR_DST, 3'(random_range(0, 7)));
    ring_write_policy(ADDR_RT, 3'(random_range(0, 7)));
    traffic_kinds = KINDS_ALL;
    traffic_on    = 1'b1;
    ring_cycles(random_range(5, 60));

    for (int offset = 0; offset < 40; offset += 2) begin
      bit        snapshot;
      longint    sent;
      int        skew;
      snapshot = (offset % 4) == 2;
      skew     = random_range(0, 2);

      // Both resets at their minimum length during a transfer
      traffic_kinds = KINDS_FIXED;
      ring_expect_quiet("both resets");
      fork
        ring_send(frame(OP_WRITE, STATUS_OK, 4'd0, snapshot ? ADDR_SNAPSHOT : ADDR_DST, 32'd5), sent);
        begin
          @(negedge ring_clk);
          reset_assert_at  = cycle + offset + 1;
          reset_release_at = reset_assert_at + min_core_reset();
          wait (rst_n === 1'b0);
          ring_cycles(skew);
          ring_reset_pulse(RING_RESET_MIN);
        end
      join
      wait (rst_n === 1'b1);
      expect_policy = POLICY_RESET;
      ring_first_access(POLICY_RESET);
      wait_core_ready(100);
      traffic_kinds = KINDS_ALL;
      clk_cycles(random_range(60, 200));
      traffic_on = 1'b0;
      wait_drained();
      check_counters($sformatf("both resets at handshake offset %0d", offset));
      traffic_on = 1'b1;
    end
    traffic_stop();
  endtask

  // =========================================================================
  // Run: register ring
  // =========================================================================

  task automatic stage_protocol_pairs();

    // Gap after beat 0 of three: beat 0 leaves alone, the rest is a new packet
    build_packet(KIND_PLAIN, 192, expect_policy);
    build_in[64] = 8'h00;
    build_out_length = 64;
    build_reason     = REASON_PROTOCOL;
    build_in_length  = 64;
    void'(stage_packet(MODE_AUTO, 0, 1'b1));
    stage[stage.size() - 1].last = 1'b0;
    stage_idle(2);
    for (int i = 0; i < 128; i++) begin
      build_in[i]  = build_in[64 + i];
      build_out[i] = build_in[64 + i];
    end
    build_in_length  = 128;
    build_out_length = 128;
    build_reason     = REASON_NOT_IPV6;
    void'(stage_packet(MODE_AUTO, 0, 1'b0));
    stage_idle(4);

    // One-beat packet and an early start
    build_packet(KIND_PLAIN, 64, expect_policy);
    void'(stage_packet(MODE_AUTO, 0, 1'b0));
    build_packet(KIND_PLAIN, 128, expect_policy);
    build_reason = REASON_PROTOCOL;
    void'(stage_packet(MODE_AUTO, 0, 1'b1));
    stage_idle(4);
  endtask

  task automatic run_ring();
    bit [1:0]  status;
    bit [31:0] data;
    int        latency;
    bit [47:0] request;
    bit [47:0] response;
    longint    sent;
    longint    at;
    bit        got;
    bit [31:0] counts_before [5];
    bit [31:0] counts_during [5];
    bit [31:0] counts_after  [5];
    bit [2:0]  hbh_values [5];
    bit [2:0]  dst_values [3];

    // Every address after reset
    for (int address = 0; address < 256; address++) begin
      if (address < 4)
        ring_read_expect(8'(address), STATUS_OK, policy_register(POLICY_RESET, address), 32'hFFFF_FFFF);
      else if (address == ADDR_STATUS)
        ring_read_expect(8'(address), STATUS_OK, 32'd1, 32'd3);
      else if (address >= ADDR_COUNTERS && address < ADDR_COUNTERS + 5)
        ring_read_expect(8'(address), STATUS_OK, 32'd0, 32'hFFFF_FFFF);
      else
        ring_read_expect(8'(address), STATUS_ERROR, 32'd0, 32'hFFFF_FFFF);
    end

    // Policy registers: echo, read back, unused bits
    for (int i = 0; i < 4; i++)
      repeat (3) begin
        bit [31:0] value;
        value = random32();
        ring_must(1'b1, 8'(i), value, status, data, latency);
        if (status != STATUS_OK || data != value || latency < 1)
          fail($sformatf("policy write %0d: status %0d echo %h of %h", i, status, data, value));
        expect_policy[3*i +: 3] = (i >= 2) ? {value[2:1], 1'b0} : value[2:0];
        ring_read_expect(8'(i), STATUS_OK, policy_register(expect_policy, i), 32'hFFFF_FFFF);
      end
    for (int i = 0; i < 4; i++)
      ring_write_policy(8'(i), POLICY_RESET[3*i +: 3]);

    // Writes elsewhere
    for (int address = 4; address < 256; address++) begin
      if (address == ADDR_SNAPSHOT)
        continue;
      ring_must(1'b1, 8'(address), random32(), status, data, latency);
      if (status != STATUS_ERROR || data != 32'd0 || latency != 1)
        fail($sformatf("write to address %h: status %0d data %h after %0d", address, status, data, latency));
    end
    ring_read_expect(ADDR_STATUS, STATUS_OK, 32'd1, 32'd3);
    for (int i = 0; i < 5; i++)
      ring_read_expect(ADDR_COUNTERS + 8'(i), STATUS_OK, 32'd0, 32'hFFFF_FFFF);

    // Hop forwarding, one frame at a time
    for (int hop = 1; hop < 16; hop++) begin
      request = frame(random32() % 2 ? OP_WRITE : OP_READ, STATUS_OK, 4'(hop), 8'(random32()), random32());
      ring_expect_quiet("forwarding");
      ring_send(request, sent);
      ring_receive(sent + 4, got, response, at);
      if (!got || at != sent + 1 || response != {request[47:44], 4'(hop - 1), request[39:0]})
        fail($sformatf("request %h with hop %0d forwarded as %h after %0d", request, hop, response, at - sent));
    end
    for (int i = 0; i < 8; i++) begin
      request = frame(random32() % 2 ? OP_WRITE_RESP : OP_READ_RESP, 2'(random32() % 2), 4'(random32()),
                      8'(random32()), random32());
      ring_send(request, sent);
      ring_receive(sent + 4, got, response, at);
      if (!got || at != sent + 1 || response != request)
        fail($sformatf("response %h forwarded as %h after %0d", request, response, at - sent));
    end

    // Back-to-back frames, with one read executed here
    begin
      bit [47:0] burst [16];
      longint    start;
      ring_expect_quiet("burst");
      for (int i = 0; i < 16; i++)
        burst[i] = (i == 9) ? frame(OP_READ, STATUS_OK, 4'd0, ADDR_HBH, 32'd0) :
                   frame(2'(random32()), 2'd0, 4'(random_range(1, 15)), 8'(random32()), random32());
      @(negedge ring_clk);
      start = ring_cycle;
      for (int i = 0; i < 16; i++) begin
        ring_in_valid = 1'b1;
        ring_in_data  = burst[i];
        @(negedge ring_clk);
      end
      ring_in_valid = 1'b0;
      ring_in_data  = '0;
      ring_cycles(3);
      if (ring_received.size() != 16)
        fail($sformatf("%0d frames out of a burst of 16", ring_received.size()));
      for (int i = 0; i < 16 && i < ring_received.size(); i++) begin
        bit [47:0] want;
        if (i == 9)
          want = frame(OP_READ_RESP, STATUS_OK, 4'd0, ADDR_HBH, policy_register(expect_policy, 0));
        else if (burst[i][47])
          want = burst[i];
        else
          want = {burst[i][47:44], burst[i][43:40] - 4'd1, burst[i][39:0]};
        if (ring_received[i] != want || ring_received_cycle[i] != start + i + 1)
          fail($sformatf("burst frame %0d: %h, expected %h", i, ring_received[i], want));
      end
      ring_flush();
    end

    // A frame that arrives while a write response is delayed is forwarded
    ring_expect_quiet("delayed write");
    @(negedge ring_clk);
    sent          = ring_cycle;
    ring_in_valid = 1'b1;
    ring_in_data  = frame(OP_WRITE, STATUS_OK, 4'd0, ADDR_HBH, 32'd1);
    @(negedge ring_clk);
    ring_in_data  = frame(OP_READ_RESP, STATUS_OK, 4'd3, 8'h42, 32'h1234_5678);
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
    ring_cycles(RING_DELAY_LIMIT + 4);
    if (ring_received.size() != 2)
      fail($sformatf("%0d frames around a delayed write, expected 2", ring_received.size()));
    else begin
      bit found_forward;
      bit found_response;
      found_forward  = 1'b0;
      found_response = 1'b0;
      for (int i = 0; i < 2; i++) begin
        if (ring_received[i] == frame(OP_READ_RESP, STATUS_OK, 4'd3, 8'h42, 32'h1234_5678) &&
            ring_received_cycle[i] == sent + 2)
          found_forward = 1'b1;
        if (ring_received[i] == frame(OP_WRITE_RESP, STATUS_OK, 4'd0, ADDR_HBH, 32'd1))
          found_response = 1'b1;
      end
      if (!found_forward || !found_response)
        fail("frame forwarded during a delayed write, or the write response, wrong");
    end
    ring_flush();
    expect_policy[2:0] = 3'd1;

    // A policy write applies to the first packet after its response
    hbh_values = '{3'd7, 3'd1, 3'd0, 3'd2, 3'd3};
    dst_values = '{3'd4, 3'd0, 3'd3};
    for (int i = 0; i < 5; i++) begin
      ring_write_policy(ADDR_HBH, hbh_values[i]);
      build_packet(KIND_HBH_PAD, 64 * random_range(2, 5), expect_policy);
      void'(stage_packet(MODE_AUTO, 0, 1'b0));
      build_packet(KIND_REORDER, 64 * random_range(2, 5), expect_policy);
      void'(stage_packet(MODE_AUTO, 0, 1'b0));
      commit_stage();
      wait_drained();
    end
    for (int i = 0; i < 3; i++) begin
      ring_write_policy(ADDR_DST, dst_values[i]);
      build_packet(KIND_DST_REPEAT, 64 * random_range(2, 5), expect_policy);
      void'(stage_packet(MODE_AUTO, 0, 1'b0));
      commit_stage();
      wait_drained();
    end

    // Counters after known traffic
    traffic_kinds = KINDS_ALL;
    traffic_on    = 1'b1;
    clk_cycles(300);
    traffic_on    = 1'b0;
    wait (drive_queue.size() == 0);
    stage_protocol_pairs();
    commit_stage();
    wait_drained();
    check_counters("known traffic");
    counts_before = snapshot_values;

    // Snapshot during traffic lies between the values before and after
    traffic_on = 1'b1;
    clk_cycles(100);
    ring_snapshot();
    counts_during = snapshot_values;
    traffic_on = 1'b0;
    wait_drained();
    check_counters("after traffic");
    counts_after = snapshot_values;
    for (int i = 0; i < 5; i++)
      if (counts_during[i] < counts_before[i] || counts_during[i] > counts_after[i])
        fail($sformatf("snapshot during traffic: counter %0d is %0d outside %0d..%0d", i, counts_during[i], counts_before[i], counts_after[i]));
    if (counts_during[0] == counts_before[0] || counts_during[0] == counts_after[0])
      note("snapshot during traffic fell outside the traffic");
  endtask

  // =========================================================================
  // Run: TAP
  // =========================================================================

  task automatic run_tap();
    bit [3:0]  captured_ir;
    bit [63:0] captured;
    bit        out;

    // IR scan right after trst_n, TMS low on the first edge
    @(negedge tck);
    trst_n = 1'b0;
    tms    = 1'b0;
    #(45.0);
    @(negedge tck);
    trst_n = 1'b1;
    tap_shift_ir(IR_BYPASS, captured_ir);
    if (captured_ir !== 4'b0001)
      fail($sformatf("IR capture %b right after trst_n", captured_ir));
    tap_check_bypass("BYPASS after trst_n");

    // IDCODE after reset, by default and by instruction
    tap_reset();
    tap_idle(1);
    tap_check_idcode("IDCODE default");
    tap_instruction(IR_BYPASS);
    tap_instruction(IR_IDCODE);
    tap_check_idcode("IDCODE instruction");

    // Five TMS ones reset the IR to IDCODE
    tap_instruction(IR_BYPASS);
    repeat (5)
      tap_step(1'b1, 1'b0, out);
    tap_idle(1);
    tap_check_idcode("IDCODE after TMS reset");

    // Unused codes select BYPASS
    for (int code = 0; code < 16; code++) begin
      if (code == IR_IDCODE || code == IR_MBIST_CTRL || code == IR_MBIST_STATUS || code == IR_SCAN_CTRL)
        continue;
      tap_instruction(4'(code));
      tap_check_bypass($sformatf("IR %b", 4'(code)));
    end

    // SCAN_CTRL holds test_mode
    tap_instruction(IR_SCAN_CTRL);
    tap_shift_dr(64'd0, 1, captured);
    if (captured[0] !== 1'b0)
      fail("test_mode set after reset");
    tap_shift_dr(64'd0, 1, captured);
    if (captured[0] !== 1'b0)
      fail("test_mode set by a write of 0");

    // Test mode: the reset pin reaches the core without the synchronizer
    traffic_kinds = KINDS_ALL;
    traffic_on    = 1'b1;
    scan_check_enable  = 1'b0;
    tap_shift_dr(64'd1, 1, captured);
    tap_shift_dr(64'd1, 1, captured);
    if (captured[0] !== 1'b1)
      fail("test_mode not held after a write of 1");
    clk_cycles(40);
    reset_pass_cycles   = 0;
    reset_settle_cycles = 2;
    reset_assert_at     = cycle + 2;
    reset_release_at    = reset_assert_at + min_core_reset() + 4;
    wait (rst_n === 1'b1);
    traffic_on = 1'b0;
    tap_shift_dr(64'd0, 1, captured);
    reset_pass_cycles   = 3;
    reset_settle_cycles = 5;
    clk_cycles(4);
    scan_check_enable = 1'b1;
    wait_core_ready(400);
    traffic_on = 1'b1;
    clk_cycles(200);
    traffic_stop();

    // trst_n clears test_mode and the IR
    scan_check_enable = 1'b0;
    tap_instruction(IR_SCAN_CTRL);
    tap_shift_dr(64'd1, 1, captured);
    tap_reset();
    scan_check_enable = 1'b1;
    tap_idle(1);
    tap_check_idcode("IDCODE after trst_n");
    tap_instruction(IR_SCAN_CTRL);
    tap_shift_dr(64'd0, 1, captured);
    if (captured[0] !== 1'b0)
      fail("trst_n did not clear test_mode");
    tap_instruction(IR_BYPASS);
  endtask

  // =========================================================================
  // Run: memory self-test
  // =========================================================================

  // Poll the ring status until MBIST running reads 'level'; returns the core cycle
  task automatic wait_mbist_running(bit level, int limit_cycles, output longint seen);
    bit [1:0]  status;
    bit [31:0] data;
    int        latency;
    longint    stop;
    stop = cycle + limit_cycles;
    seen = -1;
    while (cycle < stop) begin
      ring_must(1'b0, ADDR_STATUS, 32'd0, status, data, latency);
      if (data[1] == level) begin
        seen = cycle;
        return;
      end
    end
  endtask

  task automatic mbist_start_and_check(string context_name);
    bit [63:0] captured;
    bit [12:0] status;
    longint    running_seen;
    longint    done_seen;

    // Start with traffic running; it stops at the next packet start
    traffic_kinds = KINDS_ALL;
    traffic_on    = 1'b1;
    clk_cycles(50);
    ingress_mode = MODE_CLOSING;
    gate_closed  = 1'b0;
    tap_instruction(IR_MBIST_CTRL);
    tap_shift_dr(64'd1, 1, captured);
    wait_mbist_running(1'b1, 600, running_seen);
    if (running_seen < 0)
      fail($sformatf("%s: MBIST running never seen", context_name));

    // Packets started while it runs are dropped
    ingress_mode = MODE_DROPPED;
    clk_cycles(200);
    ingress_mode = MODE_OPENING;
    gate_opened  = 1'b0;
    wait_mbist_running(1'b0, 2 * MBIST_LIMIT, done_seen);
    if (done_seen < 0)
      fail($sformatf("%s: MBIST did not finish", context_name));
    clk_cycles(16);
    ingress_mode = MODE_REQUIRED;
    if (context_name == "first run")
      $display("FIGURE mbist_cycles %0d", done_seen - running_seen);
    if (done_seen - running_seen > MBIST_LIMIT)
      fail($sformatf("%s: MBIST ran %0d core cycles", context_name, done_seen - running_seen));

    // Result through the TAP
    tap_mbist_status(status);
    if (status[0] !== 1'b1 || status[1] !== 1'b0 || status[2] !== 1'b0 || status[12:3] !== 10'd0)
      fail($sformatf("%s: MBIST_STATUS %b, expected done and pass", context_name, status));
    clk_cycles(200);
    traffic_stop();
    if (!gate_opened)
      fail($sformatf("%s: ingress did not reopen after MBIST", context_name));
  endtask

  // Start level written in Update-DR, then tck held low after the falling
  // edge there. The update stage loads on that edge, so the run starts with
  // tck stopped.
  task automatic mbist_start_tck_stopped();
    bit        out;
    bit [63:0] captured;
    bit [12:0] status;
    longint    running_seen;
    longint    done_seen;

    tap_instruction(IR_MBIST_CTRL);
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b1, 1'b1, out);
    tap_step(1'b1, 1'b0, out);
    tck_stop();
    wait_mbist_running(1'b1, 600, running_seen);
    if (running_seen < 0)
      fail("MBIST running not read within 600 core cycles with tck stopped after Update-DR");

    // Finish the run, then the start level low again
    tck_restart(1'b0);
    wait_mbist_running(1'b0, 2 * MBIST_LIMIT, done_seen);
    if (done_seen < 0)
      fail("MBIST started with tck stopped did not finish");
    tap_mbist_status(status);
    if (status[0] !== 1'b1 || status[1] !== 1'b0 || status[2] !== 1'b0 || status[12:3] !== 10'd0)
      fail($sformatf("MBIST started with tck stopped: MBIST_STATUS %b, expected done and pass", status));
    tap_instruction(IR_MBIST_CTRL);
    tap_shift_dr(64'd0, 1, captured);
  endtask

  // Test mode and the start level set, BYPASS loaded, then five tms ones
  // from Shift-DR or Pause-DR with tck held low after the falling edge in
  // Test-Logic-Reset. test_mode must clear on that edge, so scan_out stays
  // low while scan_in toggles.
  task automatic tms_reset_tck_stopped(bit from_pause);
    string     where_from;
    bit        out;
    bit [63:0] captured;
    int        wrong;

    where_from = from_pause ? "Pause-DR" : "Shift-DR";
    tap_instruction(IR_MBIST_CTRL);
    tap_shift_dr(64'd1, 1, captured);
    scan_check_enable = 1'b0;
    tap_instruction(IR_SCAN_CTRL);
    tap_shift_dr(64'd1, 1, captured);
    tap_instruction(IR_BYPASS);

    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    if (from_pause) begin
      tap_step(1'b1, 1'b0, out);
      tap_step(1'b0, 1'b0, out);
    end
    repeat (5)
      tap_step(1'b1, 1'b0, out);
    tck_stop();

    wrong = 0;
    repeat (200) begin
      @(negedge clk);
      if (scan_out !== 12'd0)
        wrong++;
    end
    if (wrong != 0)
      fail($sformatf("five tms ones from %s, tck stopped in Test-Logic-Reset: scan_out not 0 in %0d of 200 cycles",
                     where_from, wrong));

    // After the restart: IDCODE selected, start level and test mode clear
    tck_restart(1'b0);
    scan_check_enable = 1'b1;
    tap_check_idcode($sformatf("IDCODE after five tms ones from %s", where_from));
    tap_instruction(IR_MBIST_CTRL);
    tap_shift_dr(64'd0, 1, captured);
    if (captured[0] !== 1'b0)
      fail($sformatf("start level %b after Test-Logic-Reset from %s", captured[0], where_from));
    tap_instruction(IR_SCAN_CTRL);
    tap_shift_dr(64'd0, 1, captured);
    if (captured[0] !== 1'b0)
      fail($sformatf("test_mode %b after Test-Logic-Reset from %s", captured[0], where_from));
  endtask

  task automatic run_mbist();
    bit [12:0] status;
    bit [63:0] captured;
    longint    seen;

    tap_idle(2);
    tap_mbist_status(status);
    if (status[2] !== 1'b0 || status[1] !== 1'b0)
      fail($sformatf("MBIST_STATUS %b before any start", status));
    mbist_start_tck_stopped();
    mbist_start_and_check("first run");

    // Core reset with tck stopped and start still high: no second run
    @(negedge tck);
    tck_running = 1'b0;
    traffic_on  = 1'b1;
    clk_cycles(30);
    reset_assert_at  = cycle + 2;
    reset_release_at = reset_assert_at + min_core_reset() + random_range(0, 10);
    wait (rst_n === 1'b1);
    wait_core_ready(100);
    wait_mbist_running(1'b1, 3000, seen);
    if (seen >= 0)
      fail("MBIST started again after a core reset without a new start");
    traffic_stop();
    check_counters("after core reset with MBIST start held");

    // New start after trst_n clears the level; the core reset cleared done
    tck_running = 1'b1;
    tap_reset();
    tap_idle(2);
    tap_mbist_status(status);
    if (status[0] !== 1'b0 || status[1] !== 1'b0 || status[2] !== 1'b0)
      fail($sformatf("MBIST_STATUS %b after a core reset, expected cleared", status));
    mbist_start_and_check("second run");
    tap_instruction(IR_MBIST_CTRL);
    tap_shift_dr(64'd0, 1, captured);

    // Test-Logic-Reset by tms with tck stopped. The start levels there can
    // chain two runs with one idle cycle between them, so running must read
    // 0 twice, 100 cycles apart.
    tms_reset_tck_stopped(1'b0);
    tms_reset_tck_stopped(1'b1);
    for (int i = 0; i < 2; i++) begin
      wait_mbist_running(1'b0, 3 * MBIST_LIMIT, seen);
      clk_cycles(100);
    end
    wait_mbist_running(1'b0, 10, seen);
    if (seen < 0)
      fail("MBIST runs started before Test-Logic-Reset did not finish");
    tap_mbist_status(status);
    if (status[0] !== 1'b1 || status[12:1] !== 12'd0)
      fail($sformatf("MBIST_STATUS %b after the runs around Test-Logic-Reset, expected done and pass", status));
  endtask

  // =========================================================================
  // Main
  // =========================================================================

  task automatic watchdog(real limit_ns);
    #(limit_ns);
    fail($sformatf("watchdog: run %s exceeded %0.0f ns", test_name, limit_ns));
    $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    real limit_ns;

    // Settings
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.833;
    if (!$value$plusargs("window_bytes=%d", window_bytes))
      window_bytes = 192;
    if (!$value$plusargs("cases=%s", case_dir))
      case_dir = "tests/cases";
    verbose = $test$plusargs("verbose");
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'h0000_0100_0000_01B3);
    void'(random32());

    // Bench state
    error_count         = 0;
    cycle               = 0;
    ring_cycle          = 0;
    next_tag            = 0;
    ingress_mode        = MODE_OPENING;
    driver_mode         = MODE_DROPPED;
    reset_assert_at     = -1;
    reset_release_at    = -1;
    reset_pass_cycles   = 3;
    reset_settle_cycles = 5;
    traffic_started     = 1'b0;
    first_beat_cycle    = 0;
    last_beat_cycle     = 0;
    last_output_cycle   = 0;
    check_enable        = 1'b0;
    gate_opened         = 1'b0;
    gate_closed         = 1'b0;
    beats_checked       = 0;
    packets_delivered   = 0;
    delivered_bits      = 0;
    traffic_on          = 1'b0;
    traffic_kinds       = KINDS_ALL;
    traffic_max_beats   = 8;
    traffic_idle_percent = 10;
    traffic_gap_max     = 3;
    expect_policy       = POLICY_RESET;
    ring_monitor_on     = 1'b0;
    ring_reset_age      = 0;
    scan_check_enable   = 1'b0;
    tck_running         = 1'b1;
    clear_expected_counters();
    for (int i = 0; i < EXPECT_SLOTS; i++)
      expect_buffer[i].present = 1'b0;
    clk      = 1'b0;
    ring_clk = 1'b0;
    tck      = 1'b0;
    clk_high_ns = real'(int'(period_ns * 1000.0) / 2) / 1000.0;
    clk_low_ns  = period_ns - clk_high_ns;

    // Clocks with random phases
    fork
      run_clk(real'(random_range(1, 833)) / 1000.0);
      run_ring_clk(real'(random_range(1, 4000)) / 1000.0);
      run_tck(real'(random_range(1, 40000)) / 1000.0);
      drive_scan_inputs();
    join_none

    limit_ns = 400000.0;
    fork
      driver_loop();
      traffic_loop();
      watchdog(limit_ns);
    join_none

    note($sformatf("test %s seed %0d period %0.3f ns", test_name, seed, period_ns));
    power_on();
    clk_cycles(2);
    check_enable = 1'b1;

    case (test_name)
      "workload":   run_vectors("workload", 0, 1'b1);
      "random":     run_vectors("random", 12, 1'b0);
      "directed":   run_vectors("directed", 0, 1'b0);
      "protocol":   run_vectors("protocol", 0, 1'b0);
      "burst":      run_vectors("burst", 0, 1'b0);
      "policy": begin
        run_vectors("policy", 12, 1'b0);
        run_vectors("policy_keep", 12, 1'b0);
        run_vectors("policy_pass", 12, 1'b0);
      end
      "reset_core": run_reset_core();
      "reset_ring": run_reset_ring();
      "reset_both": run_reset_both();
      "ring":       run_ring();
      "tap":        run_tap();
      "mbist":      run_mbist();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase

    traffic_on = 1'b0;
    wait_drained();
    ring_expect_quiet("the end of the run");
    $display("SUMMARY test %s: %0d beats checked, %0d packets delivered exactly, %0d errors",
             test_name, beats_checked, packets_delivered, error_count);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
