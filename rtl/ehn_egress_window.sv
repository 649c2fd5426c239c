// ---------------------------------------------------------------------------
// ehn_egress_window.sv    Map queue, rotation, history, bank and gather selects
// ---------------------------------------------------------------------------

module ehn_egress_window #(
  parameter  int WINDOW_BYTES = 256,
  parameter  int MAP_DEPTH    = 16,
  localparam int HEAD_BEATS   = ehn_pkg::head_beats(WINDOW_BYTES),
  localparam int MAX_OFFSET   = ehn_pkg::max_offset(WINDOW_BYTES),
  localparam int BANK_WORDS   = ehn_pkg::BEAT_WORDS * HEAD_BEATS,
  localparam int HIST_TAPS    = 2 * MAX_OFFSET + 1,
  localparam int OFFSET_W     = $clog2(MAX_OFFSET + 1)
) (
  input  logic                             clk,
  input  logic                             core_rst_n,
  input  logic                             scan_en,

  input  logic                             map_valid,
  input  ehn_pkg::map_t                    map,

  input  logic                             read_start,
  input  logic                             read_valid,
  input  logic                             read_first,
  input  logic                             read_last,
  input  logic [6:0]                       read_keep_bytes,
  input  logic                             read_proto_err,
  input  logic                             read_busy,
  input  logic [7:0][63:0]                 read_words,

  output logic [BANK_WORDS-1:0][63:0]      bank_words,
  output logic [HIST_TAPS-1:0][7:0][63:0]  history_words,
  output logic [7:0][BANK_WORDS-1:0]       bank_select,
  output logic [7:0][HIST_TAPS-1:0]        history_select,

  output logic                             beat_valid,
  output logic                             beat_last,
  output logic [5:0]                       beat_last_byte,
  output logic                             beat_proto_err,
  output logic                             beat_pass,
  output logic [3:0]                       beat_reason,
  output logic                             beat_modified,
  output logic                             beat_fixed_write,
  output logic [7:0]                       beat_fixed_nh,
  output logic                             beat_plen_write,
  output logic [15:0]                      beat_plen,
  output logic [7:0]                       beat_nh_write,
  output logic [7:0][7:0]                  beat_nh,

  output logic                             sideband_ren,
  output logic                             window_busy
);

  // ---------------------------------------------------------------------------
  // Sizes and pipeline positions
  // ---------------------------------------------------------------------------

  localparam int WORDS       = ehn_pkg::BEAT_WORDS;
  localparam int RUNS        = ehn_pkg::MAX_HEADERS;
  localparam int WORD_W      = ehn_pkg::WORD_INDEX_W;
  localparam int FIXED_WORDS = ehn_pkg::FIXED_WORDS;
  localparam int INDEX_W     = $clog2(HEAD_BEATS + 1);
  localparam int POINTER_W   = $clog2(MAP_DEPTH);
  localparam int SUM_W       = WORD_W + 4;

  // The history must reach every realigned word (two arrival cycles per beat
  // of offset) and every head beat for the bank copy, and the select build
  // looks one tap further ahead than the gather.
  localparam int HIST_DEPTH  = (2 * HEAD_BEATS > 2 * MAX_OFFSET + 2) ? 2 * HEAD_BEATS
                                                                     : 2 * MAX_OFFSET + 2;
  localparam int LOOK_SPAN   = 2 * MAX_OFFSET + 1;
  localparam int READ_CYCLE  = ehn_pkg::LATENCY - 4 - HIST_DEPTH;

  // History taps where each step sees beat 0 of its packet
  localparam int ACTIVE_TAP  = 3;
  localparam int BUILD_TAP   = 2;

  // Elaboration checks
  if (READ_CYCLE < ehn_pkg::MAP_DEADLINE + 1) begin : g_check_map_deadline
    $error("map deadline falls after the read of beat 0 at this window size");
  end
  if (MAP_DEPTH != 2 ** POINTER_W) begin : g_check_map_depth
    $error("MAP_DEPTH must be a power of two");
  end

  // ---------------------------------------------------------------------------
  // Map queue
  // ---------------------------------------------------------------------------

  // An entry has two parts. The header part is written with the push. The run
  // part holds the run boundaries and word deltas and is written by the
  // boundary pipeline four cycles later, long before the pop at tap 3.
  typedef struct packed {
    logic                          pass;
    logic [3:0]                    reason;
    logic                          modified;
    logic [WORD_W-1:0]             removed;
    logic [RUNS-1:0]               nh_write;
    logic [RUNS-1:0][7:0]          nh;
    logic [7:0]                    fixed_nh;
    logic                          plen_write;
    logic [15:0]                   plen;
  } header_part_t;

  typedef struct packed {
    logic [RUNS:1][WORD_W-1:0]     bound;
    logic [RUNS-1:0][WORD_W-1:0]   delta;
  } run_part_t;

  header_part_t            header_in;
  run_part_t               run_in;
  logic                    run_push;
  header_part_t            queue_header [MAP_DEPTH];
  run_part_t               queue_run [MAP_DEPTH];
  logic [POINTER_W:0]      tail_pointer;
  logic [POINTER_W:0]      run_pointer;
  logic [POINTER_W:0]      start_pointer;
  logic [POINTER_W:0]      head_pointer;
  logic                    active_load;

  always_comb begin
    header_in.pass       = map.pass;
    header_in.reason     = map.reason;
    header_in.modified   = map.modified;
    header_in.removed    = map.pass ? '0 : map.removed_words;
    header_in.nh         = map.run_nh;
    header_in.fixed_nh   = map.fixed_nh;
    header_in.plen_write = map.plen_write && !map.pass;
    header_in.plen       = map.plen;
    for (int run = 0; run < RUNS; run++) begin
      header_in.nh_write[run] = map.run_nh_write[run] && run < int'(map.run_count) && !map.pass;
    end
  end

  for (genvar entry = 0; entry < MAP_DEPTH; entry++) begin : g_queue
    logic         header_clock;
    logic         run_clock;
    header_part_t entry_header;
    run_part_t    entry_run;

    ehn_clock_gate u_header_gate (
      .clk     (clk),
      .enable  (map_valid && tail_pointer[POINTER_W-1:0] == POINTER_W'(entry)),
      .scan_en (scan_en),
      .gclk    (header_clock)
    );

    ehn_clock_gate u_run_gate (
      .clk     (clk),
      .enable  (run_push && run_pointer[POINTER_W-1:0] == POINTER_W'(entry)),
      .scan_en (scan_en),
      .gclk    (run_clock)
    );

    always_ff @(posedge header_clock) begin
      entry_header <= header_in;
    end

    always_ff @(posedge run_clock) begin
      entry_run <= run_in;
    end

    assign queue_header[entry] = entry_header;
    assign queue_run[entry]    = entry_run;
  end

  // The start pointer follows beat 0 through the delay-line read, the head
  // pointer follows it into the active map.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      tail_pointer  <= '0;
      run_pointer   <= '0;
      start_pointer <= '0;
      head_pointer  <= '0;
    end else begin
      tail_pointer  <= tail_pointer + (POINTER_W + 1)'(map_valid);
      run_pointer   <= run_pointer + (POINTER_W + 1)'(run_push);
      start_pointer <= start_pointer + (POINTER_W + 1)'(read_start);
      head_pointer  <= head_pointer + (POINTER_W + 1)'(active_load);
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst_n) begin
      assert (!(map_valid && tail_pointer == {~head_pointer[POINTER_W], head_pointer[POINTER_W-1:0]}))
        else $error("map queue overflow");
      assert (!(read_start && start_pointer == tail_pointer))
        else $error("packet read without a map entry");
      assert (!(active_load && head_pointer == start_pointer))
        else $error("map popped ahead of its packet read");
      assert (!(active_load && head_pointer == run_pointer))
        else $error("map popped ahead of its run boundaries");
    end
  end

  // ---------------------------------------------------------------------------
  // Run boundary pipeline
  // ---------------------------------------------------------------------------

  // Run r covers output words bound[r] up to bound[r+1], and the input word of
  // an output word in run r is that word plus delta[r]. Each stage adds at most
  // CHAIN run lengths in series so that the sums fit a cycle.
  localparam int CHAIN      = 3;
  localparam int SUM_STAGES = (RUNS + CHAIN - 1) / CHAIN + 1;

  logic [SUM_STAGES-1:0]          sum_valid;
  logic [RUNS-1:0][WORD_W-1:0]    sum_start [SUM_STAGES];
  logic [RUNS-1:0][WORD_W-1:0]    sum_len   [SUM_STAGES];
  logic [RUNS:0][WORD_W-1:0]      sum_bound [SUM_STAGES];
  logic [RUNS-1:0][WORD_W-1:0]    sum_delta [SUM_STAGES];

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      sum_valid <= '0;
    end else begin
      sum_valid <= {sum_valid[SUM_STAGES-2:0], map_valid};
    end
  end

  always_ff @(posedge clk) begin
    sum_start[0]    <= map.run_start;
    sum_bound[0][0] <= WORD_W'(FIXED_WORDS);
    for (int run = 0; run < RUNS; run++) begin
      sum_len[0][run] <= (run < int'(map.run_count)) ? map.run_len[run] : '0;
    end
  end

  for (genvar stage = 1; stage < SUM_STAGES; stage++) begin : g_sum
    localparam int BOUND_FIRST = (stage - 1) * CHAIN + 1;
    localparam int BOUND_LAST  = (stage * CHAIN < RUNS) ? stage * CHAIN : RUNS;
    localparam int DELTA_FIRST = (stage - 2) * CHAIN + 1;
    localparam int DELTA_LAST  = BOUND_FIRST - 1;

    logic [RUNS:0][WORD_W-1:0] bound_next;

    always_comb begin
      bound_next = sum_bound[stage - 1];
      for (int run = BOUND_FIRST; run <= BOUND_LAST; run++) begin
        bound_next[run] = bound_next[run - 1] + sum_len[stage - 1][run - 1];
      end
    end

    always_ff @(posedge clk) begin
      sum_start[stage] <= sum_start[stage - 1];
      sum_len[stage]   <= sum_len[stage - 1];
      for (int run = 0; run <= BOUND_LAST; run++) begin
        sum_bound[stage][run] <= bound_next[run];
      end
      for (int run = 0; run < DELTA_FIRST; run++) begin
        sum_delta[stage][run] <= sum_delta[stage - 1][run];
      end
      for (int run = (DELTA_FIRST > 0 ? DELTA_FIRST : 0); run <= DELTA_LAST; run++) begin
        sum_delta[stage][run] <= sum_start[stage - 1][run] - sum_bound[stage - 1][run];
      end
    end
  end

  // The last deltas are formed on the way into the queue.
  always_comb begin
    run_push     = sum_valid[SUM_STAGES-1];
    run_in.bound = sum_bound[SUM_STAGES-1][RUNS:1];
    run_in.delta = sum_delta[SUM_STAGES-1];
    for (int run = (SUM_STAGES - 2) * CHAIN + 1; run < RUNS; run++) begin
      run_in.delta[run] = sum_start[SUM_STAGES-1][run] - sum_bound[SUM_STAGES-1][run];
    end
  end

  // ---------------------------------------------------------------------------
  // Removed words of the packet at the read
  // ---------------------------------------------------------------------------

  logic [WORD_W-1:0]       packet_removed;

  always_ff @(posedge clk) begin
    if (read_start) begin
      packet_removed <= queue_header[start_pointer[POINTER_W-1:0]].removed;
    end
  end


  // ---------------------------------------------------------------------------
  // Rotator
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic                first;
    logic                last;
    logic [OFFSET_W-1:0] drop;
    logic [5:0]          last_byte;
    logic                proto_err;
  } beat_info_t;

  logic [7:0][63:0]        rotated;
  logic [SUM_W-1:0]        tail_bytes;
  logic [SUM_W-7:0]        tail_beats;
  beat_info_t              read_info;

  always_comb begin
    for (int word = 0; word < WORDS; word++) begin
      rotated[word] = read_words[3'(word) + packet_removed[2:0]];
    end
  end

  // Bytes of the last output beat less one, and the input beats without an
  // output beat, from the last input beat's tkeep and the removed words.
  assign tail_bytes = SUM_W'(read_keep_bytes) - SUM_W'(1) - SUM_W'({packet_removed, 3'b000});
  assign tail_beats = -tail_bytes[SUM_W-1:6];

  assign read_info.first     = read_first;
  assign read_info.last      = read_last;
  assign read_info.drop      = OFFSET_W'(tail_beats);
  assign read_info.last_byte = tail_bytes[5:0];
  assign read_info.proto_err = read_proto_err;

  // ---------------------------------------------------------------------------
  // Rotation register and history
  // ---------------------------------------------------------------------------

  logic                         rotate_valid;
  beat_info_t                   rotate_info;
  logic [7:0][63:0]             rotate_data;
  logic                         rotate_clock;
  logic [HIST_DEPTH-1:0]        history_valid;
  beat_info_t [HIST_DEPTH-1:0]  history_info;
  logic [7:0][63:0]             history_data [HIST_DEPTH];

  ehn_clock_gate u_rotate_gate (
    .clk     (clk),
    .enable  (read_valid),
    .scan_en (scan_en),
    .gclk    (rotate_clock)
  );

  always_ff @(posedge rotate_clock) begin
    rotate_info <= read_info;
    rotate_data <= rotated;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      rotate_valid  <= 1'b0;
      history_valid <= '0;
    end else begin
      rotate_valid  <= read_valid;
      history_valid <= {rotate_valid, history_valid[HIST_DEPTH-1:1]};
    end
  end

  // Each slot is clocked only when a beat moves into it. An idle slot keeps
  // stale data, which no select reaches because every select is qualified by
  // the valid bit of its beat.
  for (genvar slot = 0; slot < HIST_DEPTH; slot++) begin : g_history
    logic             slot_enable;
    logic             slot_clock;
    beat_info_t       source_info;
    logic [7:0][63:0] source_data;
    beat_info_t       slot_info;
    logic [7:0][63:0] slot_data;

    if (slot == HIST_DEPTH - 1) begin : g_top
      assign slot_enable = rotate_valid;
      assign source_info = rotate_info;
      assign source_data = rotate_data;
    end else begin : g_shift
      assign slot_enable = history_valid[slot + 1];
      assign source_info = history_info[slot + 1];
      assign source_data = history_data[slot + 1];
    end

    ehn_clock_gate u_gate (
      .clk     (clk),
      .enable  (slot_enable),
      .scan_en (scan_en),
      .gclk    (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      slot_info <= source_info;
      slot_data <= source_data;
    end

    assign history_info[slot] = slot_info;
    assign history_data[slot] = slot_data;
  end

  for (genvar tap = 0; tap < HIST_TAPS; tap++) begin : g_taps
    assign history_words[tap] = history_data[tap];
  end

  // ---------------------------------------------------------------------------
  // Active map
  // ---------------------------------------------------------------------------

  header_part_t                  head_header;
  run_part_t                     head_run;
  logic                          active_pass;
  logic [3:0]                    active_reason;
  logic                          active_modified;
  logic [OFFSET_W-1:0]           active_quotient;
  logic [2:0]                    active_remainder;
  logic [RUNS:0][WORD_W-1:0]     active_bound;
  logic [RUNS-1:0][WORD_W-1:0]   active_delta;
  logic [RUNS-1:0]               active_nh_write;
  logic [RUNS-1:0][7:0]          active_nh;
  logic [7:0]                    active_fixed_nh;
  logic                          active_plen_write;
  logic [15:0]                   active_plen;
  logic                          active_clock;

  assign head_header     = queue_header[head_pointer[POINTER_W-1:0]];
  assign head_run        = queue_run[head_pointer[POINTER_W-1:0]];
  assign active_load     = history_valid[ACTIVE_TAP] & history_info[ACTIVE_TAP].first;
  assign active_bound[0] = WORD_W'(FIXED_WORDS);

  ehn_clock_gate u_active_gate (
    .clk     (clk),
    .enable  (active_load),
    .scan_en (scan_en),
    .gclk    (active_clock)
  );

  always_ff @(posedge active_clock) begin
    active_pass             <= head_header.pass;
    active_reason           <= head_header.reason;
    active_modified         <= head_header.modified;
    active_quotient         <= OFFSET_W'(head_header.removed[WORD_W-1:3]);
    active_remainder        <= head_header.removed[2:0];
    active_bound[RUNS:1]    <= head_run.bound;
    active_delta            <= head_run.delta;
    active_nh_write         <= head_header.nh_write;
    active_nh               <= head_header.nh;
    active_fixed_nh         <= head_header.fixed_nh;
    active_plen_write       <= head_header.plen_write;
    active_plen             <= head_header.plen;
  end


  // ---------------------------------------------------------------------------
  // Select build, one cycle ahead of the selects
  // ---------------------------------------------------------------------------

  // Look-ahead over the arrivals that follow the beat at the build tap
  logic [LOOK_SPAN-1:0]                  look_last;
  beat_info_t [LOOK_SPAN-1:0]            look_info;
  logic [LOOK_SPAN-1:0]                  ahead_valid;
  logic [MAX_OFFSET:0][LOOK_SPAN-1:0]    ahead_position;
  logic [MAX_OFFSET:0][LOOK_SPAN-1:0]    look_position;

  for (genvar arrival = 0; arrival < LOOK_SPAN; arrival++) begin : g_look
    if (BUILD_TAP + arrival < HIST_DEPTH) begin : g_history
      assign look_info[arrival] = history_info[BUILD_TAP + arrival];
      assign look_last[arrival] = history_valid[BUILD_TAP + arrival] & look_info[arrival].last;
    end else begin : g_rotate
      assign look_info[arrival] = rotate_info;
      assign look_last[arrival] = rotate_valid & rotate_info.last;
    end

    if (ACTIVE_TAP + arrival < HIST_DEPTH) begin : g_ahead_history
      assign ahead_valid[arrival] = history_valid[ACTIVE_TAP + arrival];
    end else if (ACTIVE_TAP + arrival == HIST_DEPTH) begin : g_ahead_rotate
      assign ahead_valid[arrival] = rotate_valid;
    end else begin : g_ahead_read
      assign ahead_valid[arrival] = read_valid;
    end
  end

  // Beat m after the built beat sits at arrival j when j is valid and m
  // valid arrivals precede it. The count is formed one tap early and
  // registered, because it is the deepest part of the build.
  always_comb begin
    for (int arrival = 0; arrival < LOOK_SPAN; arrival++) begin
      int earlier;
      earlier = 0;
      for (int prior = 0; prior < arrival; prior++) begin
        earlier = earlier + int'(ahead_valid[prior]);
      end
      for (int offset = 0; offset <= MAX_OFFSET; offset++) begin
        ahead_position[offset][arrival] = ahead_valid[arrival] && earlier == offset;
      end
    end
  end

  always_ff @(posedge clk) begin
    look_position <= ahead_position;
  end

  // Output beat count from the first last beat within reach
  logic [MAX_OFFSET:0]     last_at;
  logic [MAX_OFFSET:0]     first_last;
  logic [LOOK_SPAN-1:0]    last_arrival;
  beat_info_t              last_info;
  logic                    beat_short;
  logic                    beat_final;
  logic                    beat_alive;

  always_comb begin
    for (int offset = 0; offset <= MAX_OFFSET; offset++) begin
      last_at[offset] = |(look_position[offset] & look_last);
    end
    for (int offset = 0; offset <= MAX_OFFSET; offset++) begin
      first_last[offset] = last_at[offset];
      for (int prior = 0; prior < offset; prior++) begin
        first_last[offset] = first_last[offset] && !last_at[prior];
      end
    end
    last_arrival = '0;
    for (int offset = 0; offset <= MAX_OFFSET; offset++) begin
      last_arrival = last_arrival | ({LOOK_SPAN{first_last[offset]}} & look_position[offset]);
    end
    last_info = '0;
    for (int arrival = 0; arrival < LOOK_SPAN; arrival++) begin
      last_info = last_info | ({$bits(beat_info_t){last_arrival[arrival]}} & look_info[arrival]);
    end
    beat_short = 1'b0;
    beat_final = 1'b0;
    for (int offset = 0; offset <= MAX_OFFSET; offset++) begin
      beat_short = beat_short || (first_last[offset] && offset < int'(last_info.drop));
      beat_final = beat_final || (first_last[offset] && offset == int'(last_info.drop));
    end
    beat_alive = look_position[0][0] && !beat_short;
  end

  // Beat number within the packet, held at HEAD_BEATS past the head
  beat_info_t              build_info;
  logic [INDEX_W-1:0]      beat_count;
  logic [INDEX_W-1:0]      beat_number;

  assign build_info  = history_info[BUILD_TAP];
  assign beat_number = build_info.first ? '0 : beat_count;

  always_ff @(posedge clk) begin
    if (history_valid[BUILD_TAP]) begin
      beat_count <= (beat_number == INDEX_W'(HEAD_BEATS)) ? beat_number : beat_number + INDEX_W'(1);
    end
  end

  // Source of each output word
  logic [7:0]                    word_bank;
  logic [7:0][2:0]               word_bank_beat;
  logic [7:0][2:0]               word_bank_pos;
  logic [7:0][OFFSET_W-1:0]      word_offset;
  logic [7:0]                    word_nh_write;
  logic [7:0][7:0]               word_nh;

  always_comb begin
    for (int word = 0; word < WORDS; word++) begin
      logic [WORD_W-1:0] position;
      logic [WORD_W-1:0] delta;
      logic [WORD_W-1:0] source;
      position = WORD_W'({beat_number, 3'(word)});
      delta    = '0;
      for (int run = 0; run < RUNS; run++) begin
        if (position >= active_bound[run] && position < active_bound[run + 1]) begin
          delta = active_delta[run];
        end
      end
      source               = position + delta;
      word_bank[word]      = !active_pass && position < active_bound[RUNS];
      word_bank_beat[word] = source[5:3];
      word_bank_pos[word]  = source[2:0] - active_remainder;
      word_offset[word]    = active_quotient + OFFSET_W'(word + int'(active_remainder) >= WORDS);
      word_nh_write[word]  = 1'b0;
      word_nh[word]        = '0;
      for (int run = 0; run < RUNS; run++) begin
        if (active_nh_write[run] && position == active_bound[run]) begin
          word_nh_write[word] = 1'b1;
          word_nh[word]       = active_nh[run];
        end
      end
    end
  end

  // Build register
  logic                                build_valid;
  logic                                build_first;
  logic                                build_pass;
  logic [MAX_OFFSET:0][LOOK_SPAN-1:0]  build_position;
  logic [7:0]                          build_bank;
  logic [7:0][2:0]                     build_bank_beat;
  logic [7:0][2:0]                     build_bank_pos;
  logic [7:0][OFFSET_W-1:0]            build_offset;
  logic                                build_last;
  logic [5:0]                          build_last_byte;
  logic                                build_proto_err;
  logic [3:0]                          build_reason;
  logic                                build_modified;
  logic                                build_fixed_write;
  logic [7:0]                          build_fixed_nh;
  logic                                build_plen_write;
  logic [15:0]                         build_plen;
  logic [7:0]                          build_nh_write;
  logic [7:0][7:0]                     build_nh;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      build_valid <= 1'b0;
    end else begin
      build_valid <= beat_alive;
    end
  end

  always_ff @(posedge clk) begin
    build_first       <= build_info.first;
    build_pass        <= active_pass;
    build_position    <= look_position;
    build_bank        <= word_bank;
    build_bank_beat   <= word_bank_beat;
    build_bank_pos    <= word_bank_pos;
    build_offset      <= word_offset;
    build_last        <= beat_final;
    build_last_byte   <= last_info.last_byte;
    build_proto_err   <= last_info.proto_err;
    build_reason      <= active_reason;
    build_modified    <= active_modified;
    build_fixed_write <= !active_pass && beat_number == '0;
    build_fixed_nh    <= active_fixed_nh;
    build_plen_write  <= active_plen_write && beat_number == '0;
    build_plen        <= active_plen;
    build_nh_write    <= word_nh_write;
    build_nh          <= word_nh;
  end

  // ---------------------------------------------------------------------------
  // Gather selects
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    for (int word = 0; word < WORDS; word++) begin
      for (int beat = 0; beat < HEAD_BEATS; beat++) begin
        for (int place = 0; place < WORDS; place++) begin
          bank_select[word][WORDS * beat + place] <= build_valid
                                                     && build_bank[word]
                                                     && int'(build_bank_beat[word]) == beat
                                                     && int'(build_bank_pos[word]) == place;
        end
      end
      for (int tap = 0; tap < HIST_TAPS; tap++) begin
        history_select[word][tap] <= build_valid
                                     && !build_bank[word]
                                     && build_position[build_offset[word]][tap];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= build_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat_last        <= build_last;
    beat_last_byte   <= build_last_byte;
    beat_proto_err   <= build_proto_err;
    beat_pass        <= build_pass;
    beat_reason      <= build_reason;
    beat_modified    <= build_modified;
    beat_fixed_write <= build_fixed_write;
    beat_fixed_nh    <= build_fixed_nh;
    beat_plen_write  <= build_plen_write;
    beat_plen        <= build_plen;
    beat_nh_write    <= build_nh_write;
    beat_nh          <= build_nh;
  end

  // ---------------------------------------------------------------------------
  // Head-window bank
  // ---------------------------------------------------------------------------

  // Beat 0 of a normalized packet is at tap 1, so head beat j is at tap
  // 1 + (t_j - t0), between 1 + j and 1 + 2j.
  logic [HEAD_BEATS-1:0][7:0][63:0]  bank_next;
  logic [HEAD_BEATS-1:0][7:0][63:0]  bank_data;
  logic                              bank_clock;

  always_comb begin
    for (int beat = 0; beat < HEAD_BEATS; beat++) begin
      bank_next[beat] = '0;
      for (int arrival = beat; arrival <= 2 * beat; arrival++) begin
        bank_next[beat] = bank_next[beat] | ({512{build_position[beat][arrival]}} & history_data[1 + arrival]);
      end
    end
  end

  ehn_clock_gate u_bank_gate (
    .clk     (clk),
    .enable  (build_valid && build_first && !build_pass),
    .scan_en (scan_en),
    .gclk    (bank_clock)
  );

  always_ff @(posedge bank_clock) begin
    bank_data <= bank_next;
  end

  assign bank_words = bank_data;

  // ---------------------------------------------------------------------------
  // Status
  // ---------------------------------------------------------------------------

  assign sideband_ren = beat_valid;
  assign window_busy  = read_busy | rotate_valid | (|history_valid) | build_valid | beat_valid;

endmodule
