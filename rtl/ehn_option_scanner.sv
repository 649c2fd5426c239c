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
  // holding the next option, and that word relative to the next chunk.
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
    value.word  = 6'(k - 4) + 6'(jump[8:3]);
    return value;
  endfunction

  // Each jump is encoded as an exit before the options are followed, so the
  // word offset adder runs beside the jump adder rather than after the chain.
  // Node 8 is the PadN length byte at offset 0. It joins the pointer chase
  // as a ninth start, so its exit costs no extra selection level.
  function automatic exit_t [8:0] word_table(input logic [63:0] data, input int k);
    exit_t [8:0]      table_out;
    exit_t [8:0]      jump_exit;
    logic  [8:0]      jump_inside;
    logic  [8:0][2:0] jump_target;
    logic  [8:0][2:0] last_start;
    logic  [8:0]      ninth_jump;
    logic             ninth_stop;

    // One option from each byte offset
    for (int p = 0; p < 8; p++) begin
      logic [8:0] jump;
      jump           = 9'(p + 1);
      jump_exit[p]   = '0;
      jump_inside[p] = 1'b0;
      jump_target[p] = 3'(p);
      if (data[8*p+:8] == 8'd1 && p == 7) begin
        jump_exit[p].entry = ENTRY_NINTH;
        jump_exit[p].word  = 6'(k - 3);
      end else if (data[8*p+:8] == 8'd1 || data[8*p+:8] == 8'd0) begin
        jump_exit[p]   = encode_jump(jump, k);
        jump_inside[p] = p < 7;
        jump_target[p] = 3'(p + 1);
        if (data[8*p+:8] == 8'd1) begin
          jump           = 9'(p + 2) + 9'(data[8*(p+1)+:8]);
          jump_exit[p]   = encode_jump(jump, k);
          jump_inside[p] = data[8*(p+1)+:8] < 8'(6 - p);
          jump_target[p] = 3'(p + 2) + data[8*(p+1)+:3];
        end
      end else begin
        jump_exit[p].bad = 1'b1;
      end
    end

    // PadN length byte at offset 0
    ninth_jump     = 9'd1 + 9'(data[7:0]);
    jump_exit[8]   = encode_jump(ninth_jump, k);
    jump_inside[8] = data[7:0] < 8'd7;
    jump_target[8] = 3'd1 + data[2:0];

    // Follow the options to the word end by pointer doubling: after three
    // steps each start points at the last option start of its chain. A
    // pointer never falls below its own start, so each selection covers only
    // the starts from there on.
    ninth_stop = !jump_inside[8];
    for (int p = 0; p < 9; p++) begin
      last_start[p] = jump_inside[p] ? jump_target[p] : 3'(p);
    end
    for (int step = 0; step < 3; step++) begin
      logic [8:0][2:0] doubled;
      for (int p = 0; p < 9; p++) begin
        doubled[p] = '0;
        for (int q = (p < 8) ? p : 1; q < 8; q++) begin
          doubled[p] = doubled[p] | ({3{last_start[p] == 3'(q)}} & last_start[q]);
        end
      end
      last_start = doubled;
    end
    for (int p = 0; p < 9; p++) begin
      exit_t chosen;
      chosen = '0;
      for (int q = (p < 8) ? p : 1; q < 8; q++) begin
        chosen = chosen | ({$bits(exit_t){last_start[p] == 3'(q)}} & jump_exit[q]);
      end
      table_out[p] = chosen;
    end
    if (ninth_stop) begin
      table_out[8] = jump_exit[8];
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

  // The loop carries the word of the next option start as one flag a word
  // of this chunk and of the next. The flags and the option-start test are
  // decoded from the table beside the loop, so each word costs one entry
  // selection and the next chunk starts from flops.
  logic [3:0][8:0][3:0] exit_here;
  logic [3:0][8:0][3:0] exit_ahead;
  logic [3:0][8:0]      exit_zero;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      for (int e = 0; e < 9; e++) begin
        for (int j = 0; j < 4; j++) begin
          exit_here[k][e][j]  = !word_exit[k][e].bad && word_exit[k][e].word == 6'(j - 4);
          exit_ahead[k][e][j] = !word_exit[k][e].bad && word_exit[k][e].word == 6'(j);
        end
        exit_zero[k][e] = word_exit[k][e].entry == 4'd0;
      end
    end
  end

  logic       scanning;
  logic [2:0] open_index;
  logic       scan_bad;
  logic [5:0] next_word;
  logic [3:0] next_here;
  logic [3:0] next_entry;

  logic       loop_scanning;
  logic [2:0] loop_index;
  logic       loop_bad;
  logic [3:0] loop_here;
  logic [3:0] loop_ahead;
  logic       loop_zero;
  logic [5:0] loop_later;
  logic [3:0] loop_entry;
  logic [7:0] close_write;
  logic [7:0] close_value;

  always_comb begin
    loop_scanning = scanning;
    loop_index    = open_index;
    loop_bad      = scan_bad;
    loop_later    = next_word - 6'd4;
    loop_entry    = next_entry;
    loop_zero     = next_entry == 4'd0;
    close_write   = '0;
    close_value   = '0;
    for (int j = 0; j < 4; j++) begin
      loop_here[j]  = scanning && next_here[j];
      loop_ahead[j] = !scan_bad && next_word == 6'(j + 4);
    end

    for (int k = 0; k < 4; k++) begin
      if (table_bound[k]) begin
        if (loop_scanning) begin
          close_write[loop_index] = 1'b1;
          close_value[loop_index] = loop_here[k] && loop_zero;
        end
        loop_scanning = table_scan[k];
        loop_index    = table_index[k];
        loop_bad      = word_exit[k][2].bad;
        loop_here     = table_scan[k] ? exit_here[k][2] : 4'd0;
        loop_ahead    = exit_ahead[k][2];
        loop_zero     = exit_zero[k][2];
        loop_later    = word_exit[k][2].word;
        loop_entry    = word_exit[k][2].entry;
      end else if (loop_here[k]) begin
        loop_bad   = word_exit[k][loop_entry].bad;
        loop_here  = exit_here[k][loop_entry];
        loop_ahead = exit_ahead[k][loop_entry];
        loop_zero  = exit_zero[k][loop_entry];
        loop_later = word_exit[k][loop_entry].word;
        loop_entry = word_exit[k][loop_entry].entry;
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
      next_word  <= loop_later;
      next_here  <= loop_ahead;
      next_entry <= loop_entry;
    end
  end

endmodule
