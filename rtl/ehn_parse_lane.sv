// ---------------------------------------------------------------------------
// ehn_parse_lane.sv    Head-window buffer, chain walker and option scanner
// ---------------------------------------------------------------------------

module ehn_parse_lane
  import ehn_pkg::*;
#(
  parameter int WINDOW_BYTES = 256
) (
  input  logic             clk,
  input  logic             core_rst_n,
  input  logic             scan_en,

  input  logic             lane_start,
  input  logic             lane_beat,
  input  logic [3:0]       beat_index,
  input  logic [511:0]     beat_data,
  input  logic [255:0]     bypass_chunk,
  input  logic [11:0]      start_policy,
  input  logic             lane_end,
  input  logic [6:0]       end_words,
  input  logic             end_short,
  input  logic             end_cut,
  input  logic             lane_release,

  output logic             lane_busy,
  output logic             result_done,
  output logic [3:0]       result_reason,
  output logic [3:0]       result_count,
  output logic [7:0][1:0]  result_type,
  output logic [7:0][5:0]  result_start,
  output logic [7:0][5:0]  result_len,
  output logic [7:0]       result_more,
  output logic [7:0]       result_padding,
  output logic [7:0]       result_upper,
  output logic [7:0]       result_fixed_nh,
  output logic [15:0]      result_plen,
  output logic [11:0]      result_policy
);

  localparam int HEAD_WORDS = head_words(WINDOW_BYTES);
  localparam int HEAD_BEATS = head_beats(WINDOW_BYTES);
  localparam int CHUNKS     = HEAD_WORDS / 4;

  // -------------------------------------------------------------------------
  // Head word store
  // -------------------------------------------------------------------------

  // Chunks 1 and 2 always come from the beat register: chunk 1 at the lane
  // start, and chunk 2 because the fetch reaches it no later than beat 1
  // reaches the beat register. The store therefore holds packet words 12 to
  // HEAD_WORDS - 1 only.
  localparam int STORE_FIRST = 12;

  logic [HEAD_BEATS-1:1]                  store_gclk;
  logic [HEAD_WORDS-1:STORE_FIRST][63:0] head_word;

  for (genvar j = 1; j < HEAD_BEATS; j++) begin : g_store
    ehn_clock_gate u_cg_store (.clk(clk), .enable(lane_beat && beat_index == 4'(j)), .scan_en(scan_en), .gclk(store_gclk[j]));
  end

  for (genvar w = STORE_FIRST; w < HEAD_WORDS; w++) begin : g_word
    logic [63:0] stored;

    always_ff @(posedge store_gclk[w/8]) begin
      stored <= beat_data[64*(w%8)+:64];
    end

    assign head_word[w] = stored;
  end

  // -------------------------------------------------------------------------
  // Packet state
  // -------------------------------------------------------------------------

  logic       active;
  logic       lane_idle;
  logic [3:0] beats_stored;
  logic       ended;
  logic       packet_short;
  logic       cut_done;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      active       <= 1'b0;
      beats_stored <= '0;
      ended        <= 1'b0;
      cut_done     <= 1'b0;
    end else begin
      if (lane_start) begin
        active <= 1'b1;
      end else if (lane_release) begin
        active <= 1'b0;
      end
      if (lane_beat) begin
        beats_stored <= (beat_index == 4'd15) ? 4'd15 : beat_index + 4'd1;
      end
      if (lane_start) begin
        ended    <= lane_end;
        cut_done <= lane_end && end_cut;
      end else if (lane_end) begin
        ended    <= 1'b1;
        cut_done <= end_cut;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (lane_end) begin
      packet_short <= end_short;
    end
  end

  assign lane_busy = active;

  // An inverse copy of active drives the wide fetch select and the start
  // captures, so the busy flag keeps a light load on the release path. The
  // walker and scanner keep copies of their own that go idle a cycle after
  // the release, which is no later than the next start on the lane, because
  // the ingress starts a lane only when it was free in the cycle before.
  logic release_seen;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      release_seen <= 1'b0;
      lane_idle    <= 1'b1;
    end else begin
      release_seen <= lane_release;
      if (lane_start) begin
        lane_idle <= 1'b0;
      end else if (lane_release) begin
        lane_idle <= 1'b1;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Fixed header fields
  // -------------------------------------------------------------------------

  // An idle lane takes the fields from the beat register in every cycle,
  // so it holds those of its first beat once it starts.
  always_ff @(posedge clk) begin
    if (lane_idle) begin
      result_fixed_nh <= beat_data[55:48];
      result_plen     <= {beat_data[39:32], beat_data[47:40]};
      result_policy   <= start_policy;
    end
  end

  // -------------------------------------------------------------------------
  // Chunk fetch
  // -------------------------------------------------------------------------

  // Chunk c holds packet words 4c to 4c+3. The first chunk of a beat is
  // taken from the beat register in its arrival cycle, a cycle before the
  // store holds it. The chunk to fetch is kept in a binary and a one-hot
  // register, and an idle lane points at chunk 1 and selects the beat
  // register, so the word select starts from flops and never waits for the
  // lane start. Before the packet end a beat whose index matches the chunk
  // is always this packet's own, because its earlier beats are stored and
  // its later ones have not come.
  logic [3:0]       fetch_chunk;
  logic [CHUNKS:1]  fetch_select;
  logic [3:0]       fetch_beat;
  logic             fetch_stored;
  logic             fetch_open;
  logic             fetch_match;
  logic             fetch_bypass;
  logic             fetch_go;
  logic [3:0][63:0] store_word;
  logic [3:0][63:0] fetch_word;
  logic             chunk_valid;
  logic [3:0]       chunk_index;
  logic [3:0][63:0] chunk_data;
  logic             chunk_gclk;

  assign fetch_beat   = fetch_chunk >> 1;
  assign fetch_stored = beats_stored > fetch_beat || ended;
  assign fetch_open   = active && !result_done && fetch_select != '0;
  assign fetch_match  = beat_index == fetch_beat;
  assign fetch_bypass = lane_idle || (!ended && fetch_match);
  assign fetch_go     = lane_start || (fetch_open && (fetch_stored || (lane_beat && fetch_match)));

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      store_word[k] = '0;
      for (int c = STORE_FIRST / 4; c <= CHUNKS; c++) begin
        if (4 * c + k < HEAD_WORDS) begin
          store_word[k] = store_word[k] | ({64{fetch_select[c]}} & head_word[4*c+k]);
        end
      end
      fetch_word[k] = fetch_bypass ? bypass_chunk[64*k+:64] : store_word[k];
    end
  end

  ehn_clock_gate u_cg_chunk (.clk(clk), .enable(fetch_go), .scan_en(scan_en), .gclk(chunk_gclk));

  always_ff @(posedge chunk_gclk) begin
    chunk_data  <= fetch_word;
    chunk_index <= fetch_chunk;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      fetch_chunk  <= 4'd1;
      fetch_select <= (CHUNKS)'(1);
      chunk_valid  <= 1'b0;
    end else begin
      chunk_valid <= fetch_go;
      if (fetch_go) begin
        fetch_chunk  <= fetch_chunk + 4'd1;
        fetch_select <= fetch_select << 1;
      end else if (lane_idle) begin
        fetch_chunk  <= 4'd1;
        fetch_select <= (CHUNKS)'(1);
      end
    end
  end

  // -------------------------------------------------------------------------
  // Walker and scanner
  // -------------------------------------------------------------------------

  logic [3:0][31:0] chunk_head;
  logic [3:0]       bound;
  logic [3:0]       bound_scan;
  logic [3:0][2:0]  bound_index;
  logic             bound_last;
  logic             walk_done;
  logic             scan_closed;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      chunk_head[k] = chunk_data[k][31:0];
    end
  end

  ehn_chain_walker #(
    .WINDOW_BYTES (WINDOW_BYTES)
  ) u_walker (
    .clk              (clk),
    .core_rst_n       (core_rst_n),
    .scan_en          (scan_en),
    .start            (lane_start),
    .release_lane     (release_seen),
    .start_nh         (beat_data[55:48]),
    .start_version_ok (beat_data[7:4] == 4'd6),
    .start_plen       ({beat_data[39:32], beat_data[47:40]}),
    .end_event        (lane_end),
    .event_words      (end_words),
    .ended            (ended),
    .end_short        (packet_short),
    .chunk_valid      (chunk_valid),
    .chunk_index      (chunk_index),
    .chunk_head       (chunk_head),
    .bound            (bound),
    .bound_scan       (bound_scan),
    .bound_index      (bound_index),
    .bound_last       (bound_last),
    .done             (walk_done),
    .reason           (result_reason),
    .header_count     (result_count),
    .header_type      (result_type),
    .header_start     (result_start),
    .header_len       (result_len),
    .header_more      (result_more),
    .upper            (result_upper)
  );

  ehn_option_scanner u_scanner (
    .clk         (clk),
    .core_rst_n  (core_rst_n),
    .scan_en     (scan_en),
    .start        (lane_start),
    .release_lane (release_seen),
    .chunk_valid (chunk_valid),
    .chunk_data  (chunk_data),
    .bound       (bound),
    .bound_scan  (bound_scan),
    .bound_index (bound_index),
    .bound_last  (bound_last),
    .padding     (result_padding),
    .closed      (scan_closed)
  );

  // -------------------------------------------------------------------------
  // Result
  // -------------------------------------------------------------------------

  // A packet cut inside its window passes whatever the walk found, so the
  // lane stops at the cut.
  assign result_done = active && (cut_done || (walk_done && (result_reason != RSN_NONE || scan_closed)));

endmodule
