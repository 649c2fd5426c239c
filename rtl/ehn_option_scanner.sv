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
  input  logic                  release_lane,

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
  // length byte of a PadN whose type byte closed the previous word. An
  // option other than Pad1 or PadN ends the chain in state 15.
  localparam logic [3:0] ENTRY_NINTH = 4'd8;
  localparam logic [3:0] ENTRY_BAD   = 4'd15;

  // Exit of one entry state: entry state of the word holding the next
  // option, and that word relative to the next chunk.
  typedef struct packed {
    logic [3:0] entry;
    logic [5:0] word;
  } exit_t;

  // -------------------------------------------------------------------------
  // Jumps of one word
  // -------------------------------------------------------------------------

  function automatic exit_t encode_jump(input logic [8:0] jump, input int k);
    exit_t value;
    value.entry = {1'b0, jump[2:0]};
    value.word  = 6'(k - 4) + 6'(jump[8:3]);
    return value;
  endfunction

  // Each jump is encoded as an exit before the options are followed, so the
  // word offset adder runs beside the jump adder rather than after the chain.
  // Node 8 is the PadN length byte at offset 0. It joins the pointer chase
  // as a ninth start, so its exit costs no extra selection level.
  function automatic exit_t [8:0] word_jumps(input logic [63:0] data, input int k);
    exit_t [8:0] jump_exit;

    // One option from each byte offset
    for (int p = 0; p < 8; p++) begin
      jump_exit[p] = '0;
      if (data[8*p+:8] == 8'd1 && p == 7) begin
        jump_exit[p].entry = ENTRY_NINTH;
        jump_exit[p].word  = 6'(k - 3);
      end else if (data[8*p+:8] == 8'd1) begin
        jump_exit[p] = encode_jump(9'(p + 2) + 9'(data[8*(p+1)+:8]), k);
      end else if (data[8*p+:8] == 8'd0) begin
        jump_exit[p] = encode_jump(9'(p + 1), k);
      end else begin
        jump_exit[p].entry = ENTRY_BAD;
      end
    end

    // PadN length byte at offset 0
    jump_exit[8] = encode_jump(9'd1 + 9'(data[7:0]), k);
    return jump_exit;
  endfunction

  // Follow the options to the word end by pointer doubling: after three
  // steps each start points at the last option start of its chain. A
  // pointer never falls below its own start, so each selection covers only
  // the starts from there on. The ninth start points at 0 when its PadN
  // leaves the word.
  function automatic logic [8:0][2:0] word_last(input logic [63:0] data);
    logic [8:0]      jump_inside;
    logic [8:0][2:0] jump_target;
    logic [8:0][2:0] last_start;

    for (int p = 0; p < 8; p++) begin
      jump_inside[p] = 1'b0;
      jump_target[p] = 3'(p);
      if (data[8*p+:8] == 8'd1 && p < 7) begin
        jump_inside[p] = data[8*(p+1)+:8] < 8'(6 - p);
        jump_target[p] = 3'(p + 2) + data[8*(p+1)+:3];
      end else if (data[8*p+:8] == 8'd0 && p < 7) begin
        jump_inside[p] = 1'b1;
        jump_target[p] = 3'(p + 1);
      end
    end
    jump_inside[8] = data[7:0] < 8'd7;
    jump_target[8] = 3'd1 + data[2:0];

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
    return last_start;
  endfunction

  function automatic logic lands_in(input exit_t value, input int word);
    return value.entry != ENTRY_BAD && value.word == 6'(word - 4);
  endfunction

  // -------------------------------------------------------------------------
  // Jump stage
  // -------------------------------------------------------------------------

  exit_t [3:0][8:0]      jump_exit;
  logic  [3:0][8:0][2:0] last_start;
  logic                  table_valid;
  logic                  table_gclk;

  ehn_clock_gate u_cg_table (.clk(clk), .enable(chunk_valid), .scan_en(scan_en), .gclk(table_gclk));

  always_ff @(posedge table_gclk) begin
    for (int k = 0; k < 4; k++) begin
      jump_exit[k]  <= word_jumps(chunk_data[k], k);
      last_start[k] <= word_last(chunk_data[k]);
    end
  end

  // -------------------------------------------------------------------------
  // Word exits
  // -------------------------------------------------------------------------

  // The exit of each start is the jump of the last option start on its
  // chain.
  exit_t [3:0][8:0] word_exit;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      for (int p = 0; p < 9; p++) begin
        word_exit[k][p] = '0;
        for (int q = (p < 8) ? p : 1; q < 8; q++) begin
          word_exit[k][p] = word_exit[k][p] | ({$bits(exit_t){last_start[k][p] == 3'(q)}} & jump_exit[k][q]);
        end
      end
      if (last_start[k][8] == 3'd0) begin
        word_exit[k][8] = jump_exit[k][8];
      end
    end
  end

  // -------------------------------------------------------------------------
  // Word pair stage
  // -------------------------------------------------------------------------

  // Words 0 and 1 and words 2 and 3 are joined into word pairs, each with
  // an exit table for all eighteen starts, so the scan loop makes at most
  // two selections a chunk. A start in the first word of a pair that lands
  // in the second word takes that word's exit, and pair_zero records that
  // it passed an option start at byte 0 of the second word, where a header
  // can end.
  exit_t [3:0][8:0] pair_next;
  logic  [3:0][8:0] pair_next_zero;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      for (int e = 0; e < 9; e++) begin
        pair_next[j][e]      = word_exit[j][e];
        pair_next_zero[j][e] = 1'b0;
        if (j % 2 == 0 && lands_in(word_exit[j][e], j + 1)) begin
          pair_next[j][e] = '0;
          for (int x = 0; x < 9; x++) begin
            if (word_exit[j][e].entry == 4'(x)) begin
              pair_next[j][e] = pair_next[j][e] | word_exit[j+1][x];
            end
          end
          pair_next_zero[j][e] = word_exit[j][e].entry == 4'd0;
        end
      end
    end
  end

  exit_t [3:0][8:0]      pair_exit;
  logic  [3:0][8:0]      pair_zero;
  logic  [1:0][8:0][3:2] pair_lands;
  logic  [1:0][8:0][8:0] pair_entry;
  logic                  pair_valid;
  logic  [3:0]           pair_bound;
  logic  [3:0]           pair_scan;
  logic  [3:0][2:0]      pair_index;
  logic                  pair_last;
  logic                  pair_gclk;

  ehn_clock_gate u_cg_pair (.clk(clk), .enable(table_valid), .scan_en(scan_en), .gclk(pair_gclk));

  always_ff @(posedge pair_gclk) begin
    pair_exit  <= pair_next;
    pair_zero  <= pair_next_zero;
    for (int j = 0; j < 2; j++) begin
      for (int e = 0; e < 9; e++) begin
        for (int m = 2; m < 4; m++) begin
          pair_lands[j][e][m] <= lands_in(pair_next[j][e], m);
        end
        for (int x = 0; x < 9; x++) begin
          pair_entry[j][e][x] <= pair_next[j][e].entry == 4'(x);
        end
      end
    end
    pair_bound <= bound;
    pair_scan  <= bound_scan;
    pair_index <= bound_index;
    pair_last  <= bound_last;
  end

  // -------------------------------------------------------------------------
  // Pair decode
  // -------------------------------------------------------------------------

  // Landings of the first pair in the second are registered as one-hot word
  // and entry flags, so the loop itself is two AND-OR levels.
  // reach[j][e][m][x] is set when start e of word j lands on entry x of
  // word m.
  logic [1:0][8:0][3:2][8:0] reach;
  logic [3:0][8:0]           leaves;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      for (int e = 0; e < 9; e++) begin
        leaves[j][e] = 1'b1;
        if (j < 2) begin
          for (int m = 2; m < 4; m++) begin
            for (int x = 0; x < 9; x++) begin
              reach[j][e][m][x] = pair_lands[j][e][m] && pair_entry[j][e][x];
            end
          end
          leaves[j][e] = pair_lands[j][e] == '0;
        end
      end
    end
  end

  // -------------------------------------------------------------------------
  // Headers closed after the first boundary
  // -------------------------------------------------------------------------

  // Every boundary after the first in a chunk closes a header that opened in
  // the same chunk, so its result and the state after the last boundary do
  // not depend on the loop and are decoded beside it. seen[b][w] is set when
  // the options from byte 2 of word b pass byte 0 of word w.
  logic [3:0][3:0] seen;
  exit_t [3:0]     opened_exit;
  logic [3:0]      first_bound;
  logic [7:0]      inner_write;
  logic [7:0]      inner_value;
  logic            after_scanning;
  logic [2:0]      after_index;
  exit_t           after_exit;

  always_comb begin
    logic found;

    for (int b = 0; b < 4; b++) begin
      seen[b]        = '0;
      opened_exit[b] = pair_exit[b][2];
      if (b % 2 == 0) begin
        seen[b][b+1] = pair_zero[b][2];
      end
      if (b < 2) begin
        for (int m = 2; m < 4; m++) begin
          for (int x = 0; x < 9; x++) begin
            if (reach[b][2][m][x]) begin
              opened_exit[b] = pair_exit[m][x];
              seen[b][m]     = x == 0;
              if (m == 2) begin
                seen[b][3] = pair_zero[2][x];
              end
            end
          end
        end
      end
    end

    found          = 1'b0;
    first_bound    = '0;
    inner_write    = '0;
    inner_value    = '0;
    after_scanning = 1'b0;
    after_index    = '0;
    after_exit     = '0;
    for (int b = 0; b < 4; b++) begin
      first_bound[b] = pair_bound[b] && !found;
      found          = found || pair_bound[b];
    end
    for (int b = 0; b < 4; b++) begin
      if (pair_bound[b]) begin
        found = 1'b0;
        for (int w = b + 1; w < 4; w++) begin
          if (pair_bound[w] && !found && pair_scan[b]) begin
            inner_write[pair_index[b]] = 1'b1;
            inner_value[pair_index[b]] = seen[b][w];
          end
          found = found || pair_bound[w];
        end
        after_scanning = pair_scan[b];
        after_index    = pair_index[b];
        after_exit     = opened_exit[b];
      end
    end
  end

  // -------------------------------------------------------------------------
  // Scan loop
  // -------------------------------------------------------------------------

  // The loop holds the next option start as one flag a word of the chunk,
  // its word relative to the chunk and its entry state. Only a PadN length
  // byte left by the previous chunk enters at state 8, always in word 0.
  // The start is decoded to one-hot word and entry flags, carried from the
  // first pair into the second, and the exit is taken from whichever pair
  // the chain leaves from.
  logic       scanning;
  logic [2:0] open_index;
  logic [3:0] next_here;
  logic [5:0] next_word;
  logic [3:0] next_entry;

  logic [3:0][8:0] start_at;
  logic [3:2][8:0] second_at;
  exit_t           chosen_exit;
  logic [3:0]      chosen_zero;
  exit_t           loop_exit;
  logic            loop_scanning;
  logic [2:0]      loop_index;
  logic [7:0]      close_write;
  logic [7:0]      close_value;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      for (int e = 0; e < 9; e++) begin
        start_at[j][e] = scanning && next_here[j] && next_entry == 4'(e) && (j == 0 || e < 8);
      end
    end

    for (int m = 2; m < 4; m++) begin
      for (int x = 0; x < 9; x++) begin
        second_at[m][x] = start_at[m][x];
        for (int j = 0; j < 2; j++) begin
          for (int e = 0; e < 9; e++) begin
            second_at[m][x] = second_at[m][x] || (start_at[j][e] && reach[j][e][m][x]);
          end
        end
      end
    end

    chosen_exit = '0;
    for (int j = 0; j < 2; j++) begin
      for (int e = 0; e < 9; e++) begin
        chosen_exit = chosen_exit | ({$bits(exit_t){start_at[j][e] && leaves[j][e]}} & pair_exit[j][e]);
      end
    end
    for (int m = 2; m < 4; m++) begin
      for (int x = 0; x < 9; x++) begin
        chosen_exit = chosen_exit | ({$bits(exit_t){second_at[m][x]}} & pair_exit[m][x]);
      end
    end

    chosen_zero[0] = start_at[0][0];
    chosen_zero[1] = start_at[1][0];
    for (int e = 0; e < 9; e++) begin
      chosen_zero[1] = chosen_zero[1] || (start_at[0][e] && pair_zero[0][e]);
    end
    chosen_zero[2] = second_at[2][0];
    chosen_zero[3] = second_at[3][0];
    for (int x = 0; x < 9; x++) begin
      chosen_zero[3] = chosen_zero[3] || (second_at[2][x] && pair_zero[2][x]);
    end

    // Without a start in the chunk the state moves on by one chunk
    if (scanning && next_here != '0) begin
      loop_exit = chosen_exit;
    end else begin
      loop_exit.entry = next_entry;
      loop_exit.word  = next_word - 6'd4;
    end

    loop_scanning = scanning;
    loop_index    = open_index;
    close_write   = '0;
    close_value   = '0;
    if (pair_bound != '0) begin
      close_write = inner_write;
      close_value = inner_value;
      if (scanning) begin
        close_write[open_index] = 1'b1;
        close_value[open_index] = (chosen_zero & first_bound) != '0;
      end
      loop_scanning = after_scanning;
      loop_index    = after_index;
      loop_exit     = after_exit;
    end
  end

  // Own copy of the lane state, to keep the lane flag's load small
  logic idle;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      idle <= 1'b1;
    end else if (start) begin
      idle <= 1'b0;
    end else if (release_lane) begin
      idle <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n || idle) begin
      table_valid <= 1'b0;
      pair_valid  <= 1'b0;
      scanning    <= 1'b0;
      closed      <= 1'b0;
      padding     <= '0;
    end else begin
      table_valid <= chunk_valid;
      pair_valid  <= table_valid;
      if (pair_valid) begin
        scanning <= loop_scanning;
        closed   <= closed || pair_last;
        for (int i = 0; i < 8; i++) begin
          if (close_write[i]) begin
            padding[i] <= close_value[i];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pair_valid) begin
      open_index <= loop_index;
      next_word  <= loop_exit.word;
      next_entry <= loop_exit.entry;
      for (int j = 0; j < 4; j++) begin
        next_here[j] <= loop_exit.entry != ENTRY_BAD && loop_exit.word == 6'(j);
      end
    end
  end

endmodule
