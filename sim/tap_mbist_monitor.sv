// ---------------------------------------------------------------------------
// tap_mbist_monitor.sv    Operation counter at one delay-line macro
// ---------------------------------------------------------------------------

module tap_mbist_monitor (
  input logic       wclk,
  input logic       wen_in,
  input logic [5:0] waddr_in,
  input logic       ren_in,
  input logic [5:0] raddr_in
);

  // Macro index from the instance name (g_macro[N])
  int    index;
  string own_name;

  initial begin
    index    = -1;
    own_name = $sformatf("%m");
    for (int i = 0; i + 9 < own_name.len(); i++) begin
      if (own_name.substr(i, i + 7) == "g_macro[") begin
        index = own_name.substr(i + 8, i + 8).atoi();
      end
    end
    if (index < 0 || index >= tap_mbist_tb.MACROS) begin
      $display("ERROR monitor %s has no macro index", own_name);
      tap_mbist_tb.error_count = tap_mbist_tb.error_count + 1;
    end else begin
      tap_mbist_tb.monitor_bound[index] = tap_mbist_tb.monitor_bound[index] + 1;
    end
  end

  // Counts inside the window that the testbench opens
  always @(posedge wclk) begin
    if (tap_mbist_tb.counting && index >= 0 && index < tap_mbist_tb.MACROS) begin
      if (wen_in || ren_in) begin
        if (tap_mbist_tb.first_operation[index] < 0) begin
          tap_mbist_tb.first_operation[index] = tap_mbist_tb.cycle;
        end
        tap_mbist_tb.last_operation[index] = tap_mbist_tb.cycle;
      end
      if (wen_in) begin
        tap_mbist_tb.writes[index] = tap_mbist_tb.writes[index] + 1;
      end
      if (ren_in) begin
        tap_mbist_tb.reads[index] = tap_mbist_tb.reads[index] + 1;
      end

      // Read and write of one address on one edge. The model takes rclk and
      // wclk as one clock, so the write port's edge stands for both.
      if (wen_in && ren_in && waddr_in == raddr_in) begin
        if (tap_mbist_tb.same_address[index] == 0) begin
          $display("ERROR %0.3f ns cycle %0d: macro %0d reads and writes address %0d on one edge",
                   $realtime, tap_mbist_tb.cycle, index, waddr_in);
        end
        tap_mbist_tb.same_address[index] = tap_mbist_tb.same_address[index] + 1;
      end
    end
  end

endmodule

bind fakeregfile_64x64 tap_mbist_monitor u_tap_mbist_monitor (
  .wclk     (wclk),
  .wen_in   (wen_in),
  .waddr_in (waddr_in),
  .ren_in   (ren_in),
  .raddr_in (raddr_in)
);
