// ---------------------------------------------------------------------------
// four_state_tb.sv    Netlist reset check with uninitialized flops
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module four_state_tb;

  // ---------------------------------------------------------------------------
  // Timing
  // ---------------------------------------------------------------------------

  localparam real CLK_HIGH_NS   = 0.416;
  localparam real CLK_LOW_NS    = 0.417;
  localparam real RING_HALF_NS  = 2.0;
  localparam real TCK_HALF_NS   = 20.0;

  // Minimum reset lengths of the specification, section 6.1
  localparam real CORE_RESET_NS = 20 * 0.833;
  localparam real RING_RESET_NS = 16.0;
  localparam real TAP_RESET_NS  = 40.0;

  localparam int  IDLE_CYCLES   = 400;
  localparam int  DRAIN_CYCLES  = 80;

  localparam logic [31:0] IDCODE = 32'h14E4_8001;

  // ---------------------------------------------------------------------------
  // Device under test
  // ---------------------------------------------------------------------------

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

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  // Phases keep every reset release away from the clock edges. tck stays
  // low while trst_n is asserted, so the TAP flops depend on their
  // asynchronous reset alone.
  logic tck_run;

  initial begin
    clk = 1'b0;
    #0.3;
    forever begin
      clk = 1'b1;
      #(CLK_HIGH_NS);
      clk = 1'b0;
      #(CLK_LOW_NS);
    end
  end

  initial begin
    ring_clk = 1'b0;
    #1.1;
    forever begin
      ring_clk = 1'b1;
      #(RING_HALF_NS);
      ring_clk = 1'b0;
      #(RING_HALF_NS);
    end
  end

  initial begin
    tck = 1'b0;
    wait (tck_run);
    forever begin
      #(TCK_HALF_NS);
      tck = 1'b1;
      #(TCK_HALF_NS);
      tck = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Unknown-value monitors
  // ---------------------------------------------------------------------------

  logic core_check;
  logic ring_check;
  logic tap_check;
  int   x_events;
  int   data_x_bits;

  task automatic unknown(string group, string value);
    if (x_events < 10)
      $display("X at %0.3f ns: %s = %s", $realtime, group, value);
    x_events++;
  endtask

  always @(m_axis_tvalid or m_axis_tlast or core_check)
    if (core_check && ^{m_axis_tvalid, m_axis_tlast} === 1'bx)
      unknown("m_axis_tvalid,tlast", $sformatf("%b%b", m_axis_tvalid, m_axis_tlast));

  always @(ring_out_valid or ring_out_data or ring_check)
    if (ring_check && ^{ring_out_valid, ring_out_data} === 1'bx)
      unknown("ring_out_valid,data", $sformatf("%b %h", ring_out_valid, ring_out_data));

  always @(tdo or scan_out or tap_check)
    if (tap_check && ^{tdo, scan_out} === 1'bx)
      unknown("tdo,scan_out", $sformatf("%b %b", tdo, scan_out));

  // ---------------------------------------------------------------------------
  // Output beats
  // ---------------------------------------------------------------------------

  int beats_out;
  int packets_out;
  int packets_in;
  logic idle_only;

  always @(negedge clk) begin
    if (core_check && m_axis_tvalid === 1'b1) begin
      beats_out++;
      for (int byte_index = 0; byte_index < 64; byte_index++)
        if (m_axis_tkeep[byte_index] !== 1'b0)
          for (int bit_index = 0; bit_index < 8; bit_index++)
            if (m_axis_tdata[8 * byte_index + bit_index] !== 1'b0 && m_axis_tdata[8 * byte_index + bit_index] !== 1'b1)
              data_x_bits++;
      for (int bit_index = 0; bit_index < 64; bit_index++)
        if ((m_axis_tkeep[bit_index] !== 1'b0 && m_axis_tkeep[bit_index] !== 1'b1) ||
            (m_axis_tuser[bit_index] !== 1'b0 && m_axis_tuser[bit_index] !== 1'b1))
          data_x_bits++;
      $display("beat out at %0.3f ns: tkeep %h tlast %b status %h", $realtime, m_axis_tkeep, m_axis_tlast,
               m_axis_tuser[63:56]);
      if (m_axis_tlast === 1'b1)
        packets_out++;
    end
  end

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------

  task automatic clk_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic drive_beat(logic [511:0] data, logic [63:0] keep, logic last);
    @(posedge clk);
    #0.1;
    s_axis_tdata  = data;
    s_axis_tkeep  = keep;
    s_axis_tuser  = 64'h0000_5A5A_1234_5678;
    s_axis_tlast  = last;
    s_axis_tvalid = 1'b1;
  endtask

  task automatic drive_idle();
    @(posedge clk);
    #0.1;
    s_axis_tvalid = 1'b0;
    s_axis_tlast  = 1'b0;
    s_axis_tkeep  = '0;
    s_axis_tdata  = '0;
    s_axis_tuser  = '0;
  endtask

  // IPv6 fixed header, next header and payload length as given
  function automatic logic [8*104-1:0] ipv6_packet(logic [7:0] next_header, logic [15:0] payload_length);
    logic [8*104-1:0] packet;
    packet = '0;
    packet[8*0 +: 8] = 8'h60;
    packet[8*4 +: 8] = payload_length[15:8];
    packet[8*5 +: 8] = payload_length[7:0];
    packet[8*6 +: 8] = next_header;
    packet[8*7 +: 8] = 8'd64;
    for (int index = 8; index < 40; index++)
      packet[8*index +: 8] = 8'(index);
    for (int index = 40; index < 104; index++)
      packet[8*index +: 8] = 8'(8'hA0 + index);
    return packet;
  endfunction

  task automatic send_packets();
    logic [8*104-1:0] packet;

    // UDP in one beat
    packet = ipv6_packet(8'd17, 16'd24);
    drive_beat(packet[511:0], {64{1'b1}}, 1'b1);
    repeat (3) drive_idle();

    // Hop-by-Hop holding only PadN, then UDP, in two beats
    packet = ipv6_packet(8'd0, 16'd64);
    packet[8*40 +: 8] = 8'd17;
    packet[8*41 +: 8] = 8'd0;
    packet[8*42 +: 8] = 8'd1;
    packet[8*43 +: 8] = 8'd4;
    packet[8*44 +: 32] = '0;
    drive_beat(packet[511:0], {64{1'b1}}, 1'b0);
    drive_beat({{(512 - 320){1'b0}}, packet[8*64 +: 320]}, {{24{1'b0}}, {40{1'b1}}}, 1'b1);
    drive_idle();
  endtask

  // ---------------------------------------------------------------------------
  // TAP
  // ---------------------------------------------------------------------------

  task automatic tap_step(logic tms_value, logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic read_idcode(output logic [31:0] value);
    logic bit_out;
    tap_step(1'b0, 1'b0, bit_out);
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    for (int index = 0; index < 32; index++) begin
      tap_step(index == 31, 1'b0, bit_out);
      value[index] = bit_out;
    end
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
  endtask

  // ---------------------------------------------------------------------------
  // Main
  // ---------------------------------------------------------------------------

  initial begin
    logic [31:0] idcode;

    // +idle_only leaves the packets out, to judge the resets alone
    idle_only  = $test$plusargs("idle_only");
    packets_in = idle_only ? 0 : 2;

    core_check    = 1'b0;
    ring_check    = 1'b0;
    tap_check     = 1'b0;
    x_events      = 0;
    data_x_bits   = 0;
    beats_out     = 0;
    packets_out   = 0;
    tck_run       = 1'b0;

    rst_n         = 1'b0;
    ring_rst_n    = 1'b0;
    trst_n        = 1'b0;
    tms           = 1'b1;
    tdi           = 1'b0;
    scan_en       = 1'b0;
    scan_in       = '1;
    s_axis_tdata  = '0;
    s_axis_tkeep  = '0;
    s_axis_tuser  = '0;
    s_axis_tlast  = 1'b0;
    s_axis_tvalid = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data  = '0;

    // Each reset for exactly its minimum, then checks from its release on.
    // scan_in is held high, so scan_out shows test_mode.
    fork
      begin
        #(RING_RESET_NS);
        ring_rst_n = 1'b1;
        ring_check = 1'b1;
      end
      begin
        #(CORE_RESET_NS);
        rst_n      = 1'b1;
        core_check = 1'b1;
      end
      begin
        #(TAP_RESET_NS);
        trst_n    = 1'b1;
        tap_check = 1'b1;
        #5.0;
        tck_run   = 1'b1;
      end
    join
    $display("resets released: ring_rst_n %0.3f ns, rst_n %0.3f ns, trst_n %0.3f ns",
             RING_RESET_NS, CORE_RESET_NS, TAP_RESET_NS);

    fork
      read_idcode(idcode);
      begin
        clk_cycles(IDLE_CYCLES);
        if (!idle_only)
          send_packets();
        clk_cycles(DRAIN_CYCLES);
      end
    join

    $display("IDCODE %h, %0d beats and %0d packets out, %0d unknown data bits in valid beats",
             idcode, beats_out, packets_out, data_x_bits);
    if (x_events != 0)
      $display("FAIL four_state: %0d unknown values on control outputs after reset", x_events);
    else if (packets_out != packets_in)
      $display("FAIL four_state: %0d of %0d packets left the block", packets_out, packets_in);
    else if (idcode !== IDCODE)
      $display("FAIL four_state: IDCODE read %h, expected %h", idcode, IDCODE);
    else
      $display("PASS four_state: no unknown control output after reset, %0d packets out", packets_out);
    $finish;
  end

endmodule
