// ---------------------------------------------------------------------------
// ehn_gather.sv    Output word selection from bank and history
// ---------------------------------------------------------------------------

module ehn_gather #(
  parameter  int WINDOW_BYTES = 256,
  localparam int BANK_WORDS   = ehn_pkg::BEAT_WORDS * ehn_pkg::head_beats(WINDOW_BYTES),
  localparam int HIST_TAPS    = 2 * ehn_pkg::max_offset(WINDOW_BYTES) + 1
) (
  input  logic                             clk,

  input  logic [BANK_WORDS-1:0][63:0]      bank_words,
  input  logic [HIST_TAPS-1:0][7:0][63:0]  history_words,
  input  logic [7:0][BANK_WORDS-1:0]       bank_select,
  input  logic [7:0][HIST_TAPS-1:0]        history_select,

  output logic [7:0][63:0]                 gather_data
);

  // One-hot selection
  // Output word i takes any bank word, or word i of a history tap. All selects
  // are zero for an idle cycle, so the gathered word is zero then.
  logic [7:0][63:0] gathered;

  always_comb begin
    for (int word = 0; word < 8; word++) begin
      gathered[word] = '0;
      for (int source = 0; source < BANK_WORDS; source++) begin
        gathered[word] = gathered[word] | ({64{bank_select[word][source]}} & bank_words[source]);
      end
      for (int tap = 0; tap < HIST_TAPS; tap++) begin
        gathered[word] = gathered[word] | ({64{history_select[word][tap]}} & history_words[tap][word]);
      end
    end
  end

  // Gather register
  always_ff @(posedge clk) begin
    gather_data <= gathered;
  end

endmodule
