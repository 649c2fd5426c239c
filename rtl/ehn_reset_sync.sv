// ---------------------------------------------------------------------------
// ehn_reset_sync.sv    Reset pin synchronizer with test-mode bypass
// ---------------------------------------------------------------------------

module ehn_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic rst_sync_n;

  // Assertion and release
  ehn_sync #(
    .STAGES (3)
  ) u_sync (
    .clk (clk),
    .d   (rst_pin_n),
    .q   (rst_sync_n)
  );

  // Test-mode bypass
  // In test mode the pin drives the reset directly, so scan capture controls
  // every synchronous reset from the tester.
  assign rst_out_n = test_mode ? rst_pin_n : rst_sync_n;

endmodule
