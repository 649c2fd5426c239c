// ---------------------------------------------------------------------------
// ehn_pkg.sv    Shared sizes, codes and the word map
// ---------------------------------------------------------------------------

package ehn_pkg;

  // Stream geometry
  localparam int BEAT_BYTES   = 64;
  localparam int BEAT_WORDS   = 8;
  localparam int FIXED_WORDS  = 5;
  localparam int MAX_HEADERS  = 8;
  localparam int WORD_INDEX_W = 6;

  // Latency budget
  // A map that waits for no earlier packet is pushed four cycles after its
  // lane result, so the lane must finish by t0 + MAP_DEADLINE - 4.
  localparam int LATENCY       = 32;
  localparam int MAP_DEADLINE  = 17;
  localparam int LANE_DEADLINE = MAP_DEADLINE - 4;

  // Next-header values
  localparam logic [7:0] NH_HBH  = 8'd0;
  localparam logic [7:0] NH_RT   = 8'd43;
  localparam logic [7:0] NH_FRAG = 8'd44;
  localparam logic [7:0] NH_ESP  = 8'd50;
  localparam logic [7:0] NH_AH   = 8'd51;
  localparam logic [7:0] NH_DST  = 8'd60;

  // Header type codes
  localparam logic [1:0] HT_HBH  = 2'd0;
  localparam logic [1:0] HT_DST  = 2'd1;
  localparam logic [1:0] HT_RT   = 2'd2;
  localparam logic [1:0] HT_FRAG = 2'd3;

  // Pass reasons, m_axis_tuser[59:56]
  localparam logic [3:0] RSN_NONE          = 4'd0;
  localparam logic [3:0] RSN_AH            = 4'd1;
  localparam logic [3:0] RSN_ESP           = 4'd2;
  localparam logic [3:0] RSN_FRAG_NONFIRST = 4'd3;
  localparam logic [3:0] RSN_TOO_MANY      = 4'd4;
  localparam logic [3:0] RSN_TRUNCATED     = 4'd5;
  localparam logic [3:0] RSN_NOT_IPV6      = 4'd6;
  localparam logic [3:0] RSN_FRAG_ORDER    = 4'd7;
  localparam logic [3:0] RSN_POLICY        = 4'd8;
  localparam logic [3:0] RSN_PROTOCOL      = 4'd9;
  localparam logic [3:0] RSN_JUMBO         = 4'd10;

  // Policy bits of one header type
  localparam int POL_REMOVE_PADDING = 0;
  localparam int POL_REMOVE_REPEAT  = 1;
  localparam int POL_PASS           = 2;

  // Register ring frame
  localparam int RING_WIDTH = 48;

  // Sizes that follow from the window
  function automatic int window_words(input int window_bytes);
    return window_bytes / 8;
  endfunction

  function automatic int head_words(input int window_bytes);
    return FIXED_WORDS + window_bytes / 8;
  endfunction

  function automatic int head_beats(input int window_bytes);
    return (head_words(window_bytes) + BEAT_WORDS - 1) / BEAT_WORDS;
  endfunction

  function automatic int max_offset(input int window_bytes);
    return (window_bytes / 8 + BEAT_WORDS - 1) / BEAT_WORDS;
  endfunction

  // History depth
  // The bank copy needs every head beat at once, and the tail of output
  // beat k reaches beat k + max_offset, each at most two cycles a beat.
  function automatic int hist_depth(input int window_bytes);
    int bank_span;
    int tail_span;
    bank_span = 2 * head_beats(window_bytes);
    tail_span = 2 * max_offset(window_bytes) + 2;
    return (bank_span > tail_span) ? bank_span : tail_span;
  endfunction

  // Lane count: the lane-reuse rule
  // A lane fetches its head window in chunks of four words, one chunk a
  // cycle, and the last chunk is scanned three cycles after its fetch. The
  // lane is released when its result leaves for the order checker. With
  // back-to-back head beats the release falls at the end of cycle
  // t_w + lane_busy_cycles, t_w being the last head beat. The packet that
  // next uses the lane arrives at least 1 + 2 * (LANES - 1) cycles after
  // t_w, is checked against the lane one cycle later, and must find it
  // released with one cycle to spare.
  function automatic int lane_busy_cycles(input int window_bytes);
    return head_words(window_bytes) / 4 - head_beats(window_bytes) + 5;
  endfunction

  // Latest lane finish after t0: the last chunk is fetched by t0 + chunks + 1
  // when every head beat comes after one idle cycle, and scanned three
  // cycles later.
  function automatic int lane_finish(input int window_bytes);
    return head_words(window_bytes) / 4 + 4;
  endfunction

  function automatic int lanes_for(input int window_bytes);
    int lanes;
    lanes = 1;
    while (2 * (lanes - 1) < lane_busy_cycles(window_bytes))
      lanes = lanes + 1;
    return lanes;
  endfunction

  // Word map of one packet, order checker to egress
  typedef struct packed {
    logic                                      pass;
    logic [3:0]                                reason;
    logic                                      modified;
    logic                                      proto_err;
    logic [WORD_INDEX_W-1:0]                   removed_words;
    logic [WORD_INDEX_W-1:0]                   kept_words;
    logic [3:0]                                run_count;
    logic [MAX_HEADERS-1:0][WORD_INDEX_W-1:0]  run_start;
    logic [MAX_HEADERS-1:0][WORD_INDEX_W-1:0]  run_len;
    logic [MAX_HEADERS-1:0]                    run_nh_write;
    logic [MAX_HEADERS-1:0][7:0]               run_nh;
    logic [7:0]                                fixed_nh;
    logic                                      plen_write;
    logic [15:0]                               plen;
  } map_t;

endpackage
