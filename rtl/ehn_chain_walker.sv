// ---------------------------------------------------------------------------
// ehn_chain_walker.sv    Extension-header chain walk, four words a cycle
// ---------------------------------------------------------------------------

module ehn_chain_walker
  import ehn_pkg::*;
#(
  parameter int WINDOW_BYTES = 256
) (
  input  logic                  clk,
  input  logic                  core_rst_n,
  input  logic                  scan_en,

  input  logic                  active,
  input  logic                  start,
  input  logic [7:0]            start_nh,
  input  logic                  start_version_ok,
  input  logic [15:0]           start_plen,

  input  logic                  end_event,
  input  logic [6:0]            event_words,
  input  logic                  ended,
  input  logic                  end_short,

  input  logic                  fetch_go,
  input  logic [3:0]            fetch_chunk,
  input  logic [3:0][31:0]      fetch_head,

  input  logic                  chunk_valid,
  input  logic [3:0]            chunk_index,
  input  logic [3:0][31:0]      chunk_head,

  output logic [3:0]            bound,
  output logic [3:0]            bound_scan,
  output logic [3:0][2:0]       bound_index,
  output logic                  bound_last,

  output logic                  done,
  output logic [3:0]            reason,
  output logic [3:0]            header_count,
  output logic [7:0][1:0]       header_type,
  output logic [7:0][5:0]       header_start,
  output logic [7:0][5:0]       header_len,
  output logic [7:0]            header_more,
  output logic [7:0]            upper
);

  localparam int HEAD_WORDS = head_words(WINDOW_BYTES);

  // -------------------------------------------------------------------------
  // Header classes
  // -------------------------------------------------------------------------

  function automatic logic is_extension(input logic [7:0] value);
    return value == NH_HBH || value == NH_DST || value == NH_RT || value == NH_FRAG;
  endfunction

  function automatic logic [1:0] type_code(input logic [7:0] value);
    logic [1:0] code;
    case (value)
      NH_DST:  code = HT_DST;
      NH_RT:   code = HT_RT;
      NH_FRAG: code = HT_FRAG;
      default: code = HT_HBH;
    endcase
    return code;
  endfunction

  // -------------------------------------------------------------------------
  // Walk state
  // -------------------------------------------------------------------------

  logic [6:0] position_ahead;
  logic [6:0] limit_static;
  logic [6:0] start_limit;
  logic [6:0] limit_base;
  logic       version_ok;
  logic [6:0] limit_next;
  logic [6:0] limit_known;

  // The limit is kept as a register so that the chunk step starts from a
  // flop. The packet end lowers it in the cycle of the end event.
  always_comb begin
    if (start_plen == 16'd0 || start_plen[15:3] >= 13'(HEAD_WORDS - FIXED_WORDS)) begin
      start_limit = 7'(HEAD_WORDS);
    end else begin
      start_limit = 7'(FIXED_WORDS) + 7'(start_plen[15:3]);
    end
  end

  assign limit_base = start ? start_limit : limit_static;

  always_comb begin
    limit_next = limit_known;
    if (start || end_event) begin
      limit_next = (end_event && event_words < limit_base) ? event_words : limit_base;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      version_ok   <= start_version_ok;
      limit_static <= start_limit;
    end
    limit_known <= limit_next;
  end

  // -------------------------------------------------------------------------
  // Per-word values
  // -------------------------------------------------------------------------

  // Header lengths, next-header classes and the limit tests of the words are
  // decoded in the fetch cycle, so the chunk step is left with the chain of
  // position compares. The walk position is kept relative to the next chunk,
  // and the limit is brought to the same base from registers, so no adder
  // sits in the chain.
  logic [3:0][5:0]   word_index;
  logic [3:0][8:0]   word_span;
  logic [3:0][6:0]   word_end_ahead;
  logic signed [7:0] limit_ahead;
  logic [3:0]        word_extension;
  logic [3:0]        word_frag;
  logic [3:0]        word_scan;
  logic [3:0]        word_ah;
  logic [3:0]        word_esp;
  logic [3:0]        word_offset_nonzero;
  logic [3:0]        word_more;
  logic [3:0]        word_above_limit;
  logic [3:0]        word_at_limit;
  logic [3:0][3:0]   word_end_hit;
  logic [3:0]        word_end_over;
  logic [3:0]        position_hit;
  logic              position_over;
  logic              decode_gclk;

  ehn_clock_gate u_cg_decode (.clk(clk), .enable(fetch_go), .scan_en(scan_en), .gclk(decode_gclk));

  always_ff @(posedge decode_gclk) begin
    for (int k = 0; k < 4; k++) begin
      logic [8:0] span;
      logic [7:0] value;
      span                   = 9'(k + 1) + 9'(fetch_head[k][15:8]);
      value                  = fetch_head[k][7:0];
      word_span[k]           <= span;
      word_extension[k]      <= is_extension(value);
      word_frag[k]           <= value == NH_FRAG;
      word_scan[k]           <= value == NH_HBH || value == NH_DST;
      word_ah[k]             <= value == NH_AH;
      word_esp[k]            <= value == NH_ESP;
      word_offset_nonzero[k] <= (fetch_head[k][23:16] != 8'd0) || (fetch_head[k][31:27] != 5'd0);
      word_more[k]           <= fetch_head[k][24];
      word_above_limit[k]    <= 7'({fetch_chunk, 2'(k)}) > limit_next;
      word_at_limit[k]       <= 7'({fetch_chunk, 2'(k)}) >= limit_next;
      for (int j = 0; j < 4; j++) begin
        word_end_hit[k][j] <= j > k && span == 9'(j);
      end
    end
  end

  always_comb begin
    limit_ahead = $signed({1'b0, limit_known}) - $signed({2'b00, chunk_index, 2'b00});
    for (int k = 0; k < 4; k++) begin
      logic signed [9:0] span_wide;
      logic signed [9:0] limit_wide;
      span_wide           = {1'b0, word_span[k]};
      limit_wide          = limit_ahead;
      word_end_ahead[k]   = (word_span[k] > 9'd131) ? 7'd127 : 7'(word_span[k] - 9'd4);
      word_index[k]       = {chunk_index, 2'(k)};
      word_end_over[k]    = span_wide > limit_wide;
      position_hit[k]     = position_ahead == 7'(k);
    end

    // Without a chunk the position is relative to the chunk after the last
    position_over = chunk_valid ? $signed({1'b0, position_ahead}) > limit_ahead :
                                  $signed({1'b0, position_ahead}) > limit_ahead - 8'sd4;
  end

  // Class of the next header at the walk position
  logic upper_extension;
  logic upper_frag;
  logic upper_scan;
  logic upper_ah;
  logic upper_esp;
  logic next_extension;
  logic next_frag;
  logic next_scan;
  logic next_ah;
  logic next_esp;

  always_ff @(posedge clk) begin
    if (start) begin
      upper_extension <= is_extension(start_nh);
      upper_frag      <= start_nh == NH_FRAG;
      upper_scan      <= start_nh == NH_HBH || start_nh == NH_DST;
      upper_ah        <= start_nh == NH_AH;
      upper_esp       <= start_nh == NH_ESP;
    end else begin
      upper_extension <= next_extension;
      upper_frag      <= next_frag;
      upper_scan      <= next_scan;
      upper_ah        <= next_ah;
      upper_esp       <= next_esp;
    end
  end

  // -------------------------------------------------------------------------
  // Chunk step
  // -------------------------------------------------------------------------

  logic [6:0]      next_ahead;
  logic [7:0]      next_nh;
  logic [3:0]      next_count;
  logic            next_done;
  logic [3:0]      next_reason;
  logic [3:0]      record;
  logic [3:0][2:0] record_index;
  logic [3:0][1:0] record_type;
  logic [3:0]      next_hit;
  logic            next_over;

  // The walk position is carried through the chunk as a one-hot hit on the
  // remaining words and an over-limit flag, both decoded in parallel.
  always_comb begin
    next_ahead    = chunk_valid ? position_ahead - 7'd4 : position_ahead;
    next_nh        = upper;
    next_extension = upper_extension;
    next_frag      = upper_frag;
    next_scan      = upper_scan;
    next_ah        = upper_ah;
    next_esp       = upper_esp;
    next_count    = header_count;
    next_done     = done;
    next_reason   = reason;
    record        = '0;
    record_index  = '0;
    record_type   = '0;
    bound         = '0;
    bound_scan    = '0;
    bound_index   = '0;
    bound_last    = 1'b0;
    next_hit      = position_hit;
    next_over     = position_over;

    if (active && !done) begin
      if (!version_ok || (ended && end_short)) begin
        next_done   = 1'b1;
        next_reason = RSN_NOT_IPV6;
      end else begin
        if (chunk_valid) begin
          for (int k = 0; k < 4; k++) begin
            if (!next_done && next_hit[k]) begin
              bound[k] = 1'b1;
              if (word_above_limit[k]) begin
                next_done   = 1'b1;
                next_reason = RSN_TRUNCATED;
              end else if (next_extension) begin
                if (next_count == 4'(MAX_HEADERS)) begin
                  next_done   = 1'b1;
                  next_reason = RSN_TOO_MANY;
                end else if (word_at_limit[k]) begin
                  next_done   = 1'b1;
                  next_reason = RSN_TRUNCATED;
                end else if (next_frag && word_offset_nonzero[k]) begin
                  next_done   = 1'b1;
                  next_reason = RSN_FRAG_NONFIRST;
                end else begin
                  record[k]       = 1'b1;
                  record_index[k] = next_count[2:0];
                  record_type[k]  = type_code(next_nh);
                  bound_scan[k]   = next_scan;
                  bound_index[k]  = next_count[2:0];
                  next_count      = next_count + 4'd1;
                  next_ahead      = next_frag ? 7'(k - 3) : word_end_ahead[k];
                  next_hit        = next_frag ? 4'((k + 1) < 4 ? (1 << (k + 1)) : 0) : word_end_hit[k];
                  next_over       = !next_frag && word_end_over[k];
                  next_nh         = chunk_head[k][7:0];
                  next_extension  = word_extension[k];
                  next_frag       = word_frag[k];
                  next_scan       = word_scan[k];
                  next_ah         = word_ah[k];
                  next_esp        = word_esp[k];
                end
              end else begin
                next_done = 1'b1;
                if (next_ah) begin
                  next_reason = RSN_AH;
                end else if (next_esp) begin
                  next_reason = RSN_ESP;
                end else begin
                  next_reason = RSN_NONE;
                  bound_last  = 1'b1;
                end
              end
            end
          end
        end

        // A header that ends past the known limit fails before its successor
        if (!next_done && next_over) begin
          next_done   = 1'b1;
          next_reason = RSN_TRUNCATED;
        end
      end
    end
  end

  // -------------------------------------------------------------------------
  // State update
  // -------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      done           <= 1'b0;
      reason         <= RSN_NONE;
      header_count   <= '0;
      position_ahead <= 7'(FIXED_WORDS - 4);
      upper          <= '0;
    end else if (start) begin
      done           <= 1'b0;
      reason         <= RSN_NONE;
      header_count   <= '0;
      position_ahead <= 7'(FIXED_WORDS - 4);
      upper          <= start_nh;
    end else begin
      done           <= next_done;
      reason         <= next_reason;
      header_count   <= next_count;
      position_ahead <= next_ahead;
      upper          <= next_nh;
    end
  end

  // -------------------------------------------------------------------------
  // Header list
  // -------------------------------------------------------------------------

  logic list_gclk;

  ehn_clock_gate u_cg_list (.clk(clk), .enable(|record), .scan_en(scan_en), .gclk(list_gclk));

  always_ff @(posedge list_gclk) begin
    for (int k = 0; k < 4; k++) begin
      if (record[k]) begin
        header_type[record_index[k]]  <= record_type[k];
        header_start[record_index[k]] <= word_index[k];
        header_len[record_index[k]]   <= (record_type[k] == HT_FRAG) ? 6'd1 : 6'(chunk_head[k][15:8]) + 6'd1;
        header_more[record_index[k]]  <= word_more[k];
      end
    end
  end

endmodule
