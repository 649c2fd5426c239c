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
  localparam int LATENCY      = 32;
  localparam int MAP_DEADLINE = 17;
  localparam int LANE_DEADLINE = 14;
  localparam int READ_AGE     = 17;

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

  function automatic int hist_depth(input int window_bytes);
    return 2 * head_beats(window_bytes);
  endfunction

  // Lane count: the lane-reuse rule
  // A lane is busy until the end of cycle t_w + 6 after the last beat it
  // needs. The packet that next uses it starts at least 1 + 2 * (LANES - 1)
  // cycles after that beat, and must find the lane free one cycle early.
  function automatic int lane_busy_cycles(input int window_bytes);
    return 6;
  endfunction

  function automatic int lanes_for(input int window_bytes);
    int lanes;
    lanes = 1;
    while (1 + 2 * (lanes - 1) < lane_busy_cycles(window_bytes) + 2)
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
