// ---------------------------------------------------------------------------
// ehn_option_scanner.sv    Padding-only test of options headers
// ---------------------------------------------------------------------------

module ehn_option_scanner
  import ehn_pkg::*;
(
  input  logic                  clk,
  input  logic                  core_rst_n,
  input  logic                  scan_en,

  input  logic                  start,

  input  logic                  chunk_valid,
  input  logic [3:0][63:0]      chunk_data,
  input  logic [3:0]            bound,
  input  logic [3:0]            bound_scan,
  input  logic [3:0][2:0]       bound_index,
  input  logic                  bound_last,

  output logic [7:0]            padding,
  output logic                  closed
);

  // Entry states of a word: option start at byte offset 0 to 7, or the
  // length byte of a PadN whose type byte closed the previous word.
  localparam logic [3:0] ENTRY_NINTH = 4'd8;

  // Exit of one entry state: bad option seen, entry state of the word
  // holding the next option, and that word relative to the chunk base.
  typedef struct packed {
    logic       bad;
    logic [3:0] entry;
    logic [5:0] word;
  } exit_t;

  // -------------------------------------------------------------------------
  // Exit table of one word
  // -------------------------------------------------------------------------

  function automatic exit_t encode_jump(input logic [8:0] jump, input int k);
    exit_t value;
    value.bad   = 1'b0;
    value.entry = {1'b0, jump[2:0]};
    value.word  = 6'(k) + 6'(jump[8:3]);
    return value;
  endfunction

  // Each jump is encoded as an exit before the options are followed, so the
  // word offset adder runs beside the jump adder rather than after the chain.
  function automatic exit_t [8:0] word_table(input logic [63:0] data, input int k);
    exit_t [8:0] table_out;
    exit_t [7:0] jump_exit;
    logic  [7:0] jump_inside;
    logic  [7:0][2:0] jump_target;
    exit_t [7:0] exit_value;
    logic  [7:0][2:0] last_start;
    logic  [8:0] ninth_jump;

    // One option from each byte offset
    for (int p = 0; p < 8; p++) begin
      logic [8:0] jump;
      jump           = 9'(p + 1);
      jump_exit[p]   = '0;
      jump_inside[p] = 1'b0;
      if (data[8*p+:8] == 8'd1 && p == 7) begin
        jump_exit[p].entry = ENTRY_NINTH;
        jump_exit[p].word  = 6'(k + 1);
      end else if (data[8*p+:8] == 8'd1 || data[8*p+:8] == 8'd0) begin
        if (data[8*p+:8] == 8'd1) begin
          jump = 9'(p + 2) + 9'(data[8*(p+1)+:8]);
        end
        jump_exit[p]   = encode_jump(jump, k);
        jump_inside[p] = jump < 9'd8;
      end else begin
        jump_exit[p].bad = 1'b1;
      end
      jump_target[p] = jump[2:0];
    end

    // Follow the options to the word end by pointer doubling: after three
    // steps each offset points at the last option start of its chain.
    for (int p = 0; p < 8; p++) begin
      last_start[p] = jump_inside[p] ? jump_target[p] : 3'(p);
    end
    for (int step = 0; step < 3; step++) begin
      logic [7:0][2:0] doubled;
      for (int p = 0; p < 8; p++) begin
        doubled[p] = last_start[last_start[p]];
      end
      last_start = doubled;
    end
    for (int p = 0; p < 8; p++) begin
      exit_value[p] = jump_exit[last_start[p]];
    end

    // PadN length byte at offset 0
    ninth_jump   = 9'd1 + 9'(data[7:0]);
    table_out[8] = encode_jump(ninth_jump, k);
    if (ninth_jump < 9'd8) begin
      for (int q = 1; q < 8; q++) begin
        if (ninth_jump[2:0] == 3'(q)) begin
          table_out[8] = exit_value[q];
        end
      end
    end

    for (int e = 0; e < 8; e++) begin
      table_out[e] = exit_value[e];
    end
    return table_out;
  endfunction

  // -------------------------------------------------------------------------
  // Table stage
  // -------------------------------------------------------------------------

  exit_t [3:0][8:0] word_exit;
  logic             table_valid;
  logic [3:0]       table_bound;
  logic [3:0]       table_scan;
  logic [3:0][2:0]  table_index;
  logic             table_last;
  logic             table_gclk;

  ehn_clock_gate u_cg_table (.clk(clk), .enable(chunk_valid), .scan_en(scan_en), .gclk(table_gclk));

  always_ff @(posedge table_gclk) begin
    for (int k = 0; k < 4; k++) begin
      word_exit[k] <= word_table(chunk_data[k], k);
    end
    table_bound <= bound;
    table_scan  <= bound_scan;
    table_index <= bound_index;
    table_last  <= bound_last;
  end

  // -------------------------------------------------------------------------
  // Scan loop
  // -------------------------------------------------------------------------

  logic       scanning;
  logic [2:0] open_index;
  logic       scan_bad;
  logic [5:0] next_word;
  logic [3:0] next_entry;

  logic       loop_scanning;
  logic [2:0] loop_index;
  logic       loop_bad;
  logic [5:0] loop_word;
  logic [3:0] loop_entry;
  logic [7:0] close_write;
  logic [7:0] close_value;

  always_comb begin
    loop_scanning = scanning;
    loop_index    = open_index;
    loop_bad      = scan_bad;
    loop_word     = next_word;
    loop_entry    = next_entry;
    close_write   = '0;
    close_value   = '0;
    for (int k = 0; k < 4; k++) begin
      exit_t step;
      step = word_exit[k][2];
      if (table_bound[k]) begin
        if (loop_scanning) begin
          close_write[loop_index] = 1'b1;
          close_value[loop_index] = !loop_bad && loop_word == 6'(k) && loop_entry == 4'd0;
        end
        loop_scanning = table_scan[k];
        loop_index    = table_index[k];
        loop_bad      = step.bad;
        loop_word     = step.word;
        loop_entry    = step.entry;
      end else if (loop_scanning && loop_word == 6'(k)) begin
        step       = word_exit[k][loop_entry];
        loop_bad   = loop_bad || step.bad;
        loop_word  = step.word;
        loop_entry = step.entry;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n || start) begin
      table_valid <= 1'b0;
      scanning    <= 1'b0;
      closed      <= 1'b0;
      padding     <= '0;
    end else begin
      table_valid <= chunk_valid;
      if (table_valid) begin
        scanning <= loop_scanning;
        closed   <= closed || table_last;
        for (int i = 0; i < 8; i++) begin
          if (close_write[i]) begin
            padding[i] <= close_value[i];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (table_valid) begin
      open_index <= loop_index;
      scan_bad   <= loop_bad;
      next_word  <= loop_word - 6'd4;
      next_entry <= loop_entry;
    end
  end

endmodule
