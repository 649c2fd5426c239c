// ---------------------------------------------------------------------------
// ehn_sync.sv    Level synchronizer into the receiving clock
// ---------------------------------------------------------------------------

module ehn_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic d,
  output logic q
);

  // Synchronizer chain
  // stage_q[0] is the only flop that may go metastable. It has no reset and
  // feeds nothing but stage_q[1].
  logic [STAGES-1:0] stage_q;

  always_ff @(posedge clk) begin
    stage_q <= {stage_q[STAGES-2:0], d};
  end

  assign q = stage_q[STAGES-1];

endmodule
