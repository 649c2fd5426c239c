// ---------------------------------------------------------------------------
// scan_pair.v    Two stitched scan chains for the shift simulation
// ---------------------------------------------------------------------------

// Chain 0 runs three clk flops, a lockup latch and two ring_clk flops. Chain 1
// runs four ring_clk flops behind a clock gate that only scan_en opens.
module scan_pair (clk, rst_n, ring_clk, ring_rst_n, tck, trst_n, tms, tdi, tdo,
                  scan_en, scan_in, scan_out);
  input        clk;
  input        rst_n;
  input        ring_clk;
  input        ring_rst_n;
  input        tck;
  input        trst_n;
  input        tms;
  input        tdi;
  output       tdo;
  input        scan_en;
  input  [1:0] scan_in;
  output [1:0] scan_out;

  wire test_mode;
  wire mbist_start;
  wire gated_ring_clk;
  wire lockup_q;
  wire [4:0] core_qn;
  wire [4:0] core_d;
  wire [3:0] ring_qn;
  wire [3:0] ring_d;

  // Test access
  ehn_tap u_tap (
    .tck              (tck),
    .trst_n           (trst_n),
    .tms              (tms),
    .tdi              (tdi),
    .tdo              (tdo),
    .test_mode        (test_mode),
    .mbist_start      (mbist_start),
    .mbist_done       (1'b0),
    .mbist_running    (1'b0),
    .mbist_fail_macro (10'd0)
  );

  // Chain 0
  AND2x2_ASAP7_75t_R \u_core.d_reg[0]_gate  (.A(rst_n), .B(core_qn[4]), .Y(core_d[0]));
  AND2x2_ASAP7_75t_R \u_core.d_reg[1]_gate  (.A(rst_n), .B(core_qn[0]), .Y(core_d[1]));
  AND2x2_ASAP7_75t_R \u_core.d_reg[2]_gate  (.A(rst_n), .B(core_qn[1]), .Y(core_d[2]));
  AND2x2_ASAP7_75t_R \u_ring.d_reg[0]_gate  (.A(ring_rst_n), .B(core_qn[2]), .Y(core_d[3]));
  AND2x2_ASAP7_75t_R \u_ring.d_reg[1]_gate  (.A(ring_rst_n), .B(core_qn[3]), .Y(core_d[4]));

  SDFHx1_ASAP7_75t_R \u_core.count_reg[0]  (.CLK(clk), .D(core_d[0]), .SE(scan_en), .SI(scan_in[0]), .QN(core_qn[0]));
  SDFHx1_ASAP7_75t_L \u_core.count_reg[1]  (.CLK(clk), .D(core_d[1]), .SE(scan_en), .SI(core_qn[0]), .QN(core_qn[1]));
  SDFHx2_ASAP7_75t_SL \u_core.count_reg[2]  (.CLK(clk), .D(core_d[2]), .SE(scan_en), .SI(core_qn[1]), .QN(core_qn[2]));
  DLLx1_ASAP7_75t_R u_lockup_0 (.CLK(clk), .D(core_qn[2]), .Q(lockup_q));
  SDFHx1_ASAP7_75t_R \u_ring.state_reg[0]  (.CLK(ring_clk), .D(core_d[3]), .SE(scan_en), .SI(lockup_q), .QN(core_qn[3]));
  SDFHx1_ASAP7_75t_R \u_ring.state_reg[1]  (.CLK(ring_clk), .D(core_d[4]), .SE(scan_en), .SI(core_qn[3]), .QN(core_qn[4]));
  AND2x2_ASAP7_75t_R u_scan_out_0 (.A(core_qn[4]), .B(test_mode), .Y(scan_out[0]));

  // Chain 1
  ICGx1_ASAP7_75t_R u_ring_gate (.CLK(ring_clk), .ENA(1'b0), .SE(scan_en), .GCLK(gated_ring_clk));

  AND2x2_ASAP7_75t_R \u_ring.hold_reg[0]_gate  (.A(ring_rst_n), .B(ring_qn[3]), .Y(ring_d[0]));
  AND2x2_ASAP7_75t_R \u_ring.hold_reg[1]_gate  (.A(ring_rst_n), .B(ring_qn[0]), .Y(ring_d[1]));
  AND2x2_ASAP7_75t_R \u_ring.hold_reg[2]_gate  (.A(ring_rst_n), .B(ring_qn[1]), .Y(ring_d[2]));
  AND2x2_ASAP7_75t_R \u_ring.hold_reg[3]_gate  (.A(ring_rst_n), .B(ring_qn[2]), .Y(ring_d[3]));

  SDFHx1_ASAP7_75t_R \u_ring.hold_reg[0]  (.CLK(gated_ring_clk), .D(ring_d[0]), .SE(scan_en), .SI(scan_in[1]), .QN(ring_qn[0]));
  SDFHx1_ASAP7_75t_R \u_ring.hold_reg[1]  (.CLK(gated_ring_clk), .D(ring_d[1]), .SE(scan_en), .SI(ring_qn[0]), .QN(ring_qn[1]));
  SDFHx1_ASAP7_75t_R \u_ring.hold_reg[2]  (.CLK(gated_ring_clk), .D(ring_d[2]), .SE(scan_en), .SI(ring_qn[1]), .QN(ring_qn[2]));
  SDFHx1_ASAP7_75t_R \u_ring.hold_reg[3]  (.CLK(gated_ring_clk), .D(ring_d[3]), .SE(scan_en), .SI(ring_qn[2]), .QN(ring_qn[3]));
  AND2x2_ASAP7_75t_R u_scan_out_1 (.A(ring_qn[3]), .B(test_mode), .Y(scan_out[1]));

endmodule
