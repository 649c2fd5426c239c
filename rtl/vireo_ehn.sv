// ---------------------------------------------------------------------------
// vireo_ehn.sv    IPv6 extension-header normalizer top level
// ---------------------------------------------------------------------------

module vireo_ehn #(
  parameter int WINDOW_BYTES = 192
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         tck,
  input  logic         trst_n,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,
  input  logic         scan_en,
  input  logic [11:0]  scan_in,
  output logic [11:0]  scan_out,

  input  logic [511:0] s_axis_tdata,
  input  logic [63:0]  s_axis_tkeep,
  input  logic [63:0]  s_axis_tuser,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,

  output logic [511:0] m_axis_tdata,
  output logic [63:0]  m_axis_tkeep,
  output logic [63:0]  m_axis_tuser,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,

  input  logic         ring_in_valid,
  input  logic [47:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [47:0]  ring_out_data
);

  localparam int MACROS = 10;

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  logic test_mode;
  logic core_rst_n;
  logic ring_rst_sync_n;
  logic core_rst_ring_n;
  logic ring_rst_core_n;

  ehn_reset_sync u_core_reset (
    .clk       (clk),
    .rst_pin_n (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  ehn_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_pin_n (ring_rst_n),
    .test_mode (test_mode),
    .rst_out_n (ring_rst_sync_n)
  );

  // Each domain also sees the other domain's reset, to clear the handshakes
  ehn_reset_sync u_core_reset_ring (
    .clk       (ring_clk),
    .rst_pin_n (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_ring_n)
  );

  ehn_reset_sync u_ring_reset_core (
    .clk       (clk),
    .rst_pin_n (ring_rst_n),
    .test_mode (test_mode),
    .rst_out_n (ring_rst_core_n)
  );

  // ---------------------------------------------------------------------------
  // Test access
  // ---------------------------------------------------------------------------

  logic              mbist_start;
  logic              mbist_done;
  logic              mbist_active;
  logic [MACROS-1:0] mbist_fail_macro;

  ehn_tap u_tap (
    .tck              (tck),
    .trst_n           (trst_n),
    .tms              (tms),
    .tdi              (tdi),
    .tdo              (tdo),
    .test_mode        (test_mode),
    .mbist_start      (mbist_start),
    .mbist_done       (mbist_done),
    .mbist_running    (mbist_active),
    .mbist_fail_macro (mbist_fail_macro)
  );

  ehn_scan_port u_scan_port (
    .scan_in   (scan_in),
    .test_mode (test_mode),
    .scan_out  (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Register ring and core registers
  // ---------------------------------------------------------------------------

  logic         policy_req;
  logic [11:0]  policy_xfer;
  logic         policy_ack;
  logic         reload_req;
  logic         snap_req;
  logic         snap_ack;
  logic [159:0] snap_counters;
  logic         core_ready;
  logic [11:0]  policy;
  logic         ingress_enable;

  logic         cnt_inc_packets;
  logic         cnt_inc_modified;
  logic         cnt_inc_passed;
  logic [3:0]   cnt_inc_removed;
  logic         cnt_inc_proto_err;

  ehn_ring_node u_ring_node (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_sync_n),
    .core_rst_ring_n (core_rst_ring_n),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .policy_req      (policy_req),
    .policy_xfer     (policy_xfer),
    .policy_ack      (policy_ack),
    .reload_req      (reload_req),
    .snap_req        (snap_req),
    .snap_ack        (snap_ack),
    .snap_counters   (snap_counters),
    .core_ready      (core_ready),
    .mbist_running   (mbist_active)
  );

  ehn_core_regs u_core_regs (
    .clk               (clk),
    .core_rst_n        (core_rst_n),
    .ring_rst_core_n   (ring_rst_core_n),
    .policy_req        (policy_req),
    .policy_xfer       (policy_xfer),
    .policy_ack        (policy_ack),
    .reload_req        (reload_req),
    .snap_req          (snap_req),
    .snap_ack          (snap_ack),
    .snap_counters     (snap_counters),
    .cnt_inc_packets   (cnt_inc_packets),
    .cnt_inc_modified  (cnt_inc_modified),
    .cnt_inc_passed    (cnt_inc_passed),
    .cnt_inc_removed   (cnt_inc_removed),
    .cnt_inc_proto_err (cnt_inc_proto_err),
    .mbist_active      (mbist_active),
    .policy            (policy),
    .core_ready        (core_ready),
    .ingress_enable    (ingress_enable)
  );

  // ---------------------------------------------------------------------------
  // Ingress
  // ---------------------------------------------------------------------------

  localparam int LANES  = ehn_pkg::lanes_for(WINDOW_BYTES);
  localparam int LANE_W = $clog2(LANES);

  logic              dl_wen;
  logic [511:0]      dl_wdata;
  logic [63:0]       dl_wkeep;
  logic [63:0]       dl_wuser;
  logic              ctl_valid;
  logic              ctl_first;
  logic              ctl_last;
  logic [6:0]        ctl_keep_bytes;
  logic              ctl_proto_err;

  logic [LANES-1:0]  lane_busy;
  logic [LANES-1:0]  lane_start;
  logic [LANES-1:0]  lane_beat;
  logic [LANES-1:0]  lane_end;
  logic [LANES-1:0]  lane_release;
  logic [3:0]        beat_index;
  logic [255:0]      bypass_chunk;
  logic [11:0]       start_policy;
  logic [6:0]        end_words;
  logic              end_short;
  logic              end_cut;

  logic              seq_push;
  logic              seq_pass;
  logic [LANE_W-1:0] seq_lane;
  logic              seq_settle;
  logic              seq_cut;
  logic              ingress_busy;

  ehn_ingress #(
    .WINDOW_BYTES (WINDOW_BYTES),
    .LANES        (LANES),
    .LANE_W       (LANE_W)
  ) u_ingress (
    .clk               (clk),
    .core_rst_n        (core_rst_n),
    .scan_en           (scan_en),
    .s_axis_tdata      (s_axis_tdata),
    .s_axis_tkeep      (s_axis_tkeep),
    .s_axis_tuser      (s_axis_tuser),
    .s_axis_tlast      (s_axis_tlast),
    .s_axis_tvalid     (s_axis_tvalid),
    .ingress_enable    (ingress_enable),
    .policy            (policy),
    .lane_busy         (lane_busy),
    .dl_wen            (dl_wen),
    .dl_wdata          (dl_wdata),
    .dl_wkeep          (dl_wkeep),
    .dl_wuser          (dl_wuser),
    .ctl_valid         (ctl_valid),
    .ctl_first         (ctl_first),
    .ctl_last          (ctl_last),
    .ctl_keep_bytes    (ctl_keep_bytes),
    .ctl_proto_err     (ctl_proto_err),
    .lane_start        (lane_start),
    .lane_beat         (lane_beat),
    .beat_index        (beat_index),
    .bypass_chunk      (bypass_chunk),
    .start_policy      (start_policy),
    .lane_end          (lane_end),
    .end_words         (end_words),
    .end_short         (end_short),
    .end_cut           (end_cut),
    .seq_push          (seq_push),
    .seq_pass          (seq_pass),
    .seq_lane          (seq_lane),
    .seq_settle        (seq_settle),
    .seq_cut           (seq_cut),
    .cnt_inc_proto_err (cnt_inc_proto_err),
    .ingress_busy      (ingress_busy)
  );

  // ---------------------------------------------------------------------------
  // Parse lanes
  // ---------------------------------------------------------------------------

  logic [LANES-1:0]            result_done;
  logic [LANES-1:0][3:0]       result_reason;
  logic [LANES-1:0][3:0]       result_count;
  logic [LANES-1:0][7:0][1:0]  result_type;
  logic [LANES-1:0][7:0][5:0]  result_start;
  logic [LANES-1:0][7:0][5:0]  result_len;
  logic [LANES-1:0][7:0]       result_more;
  logic [LANES-1:0][7:0]       result_padding;
  logic [LANES-1:0][7:0]       result_upper;
  logic [LANES-1:0][7:0]       result_fixed_nh;
  logic [LANES-1:0][15:0]      result_plen;
  logic [LANES-1:0][11:0]      result_policy;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    ehn_parse_lane #(
      .WINDOW_BYTES (WINDOW_BYTES)
    ) u_parse_lane (
      .clk             (clk),
      .core_rst_n      (core_rst_n),
      .scan_en         (scan_en),
      .lane_start      (lane_start[lane]),
      .lane_beat       (lane_beat[lane]),
      .beat_index      (beat_index),
      .beat_data       (dl_wdata),
      .bypass_chunk    (bypass_chunk),
      .start_policy    (start_policy),
      .lane_end        (lane_end[lane]),
      .end_words       (end_words),
      .end_short       (end_short),
      .end_cut         (end_cut),
      .lane_release    (lane_release[lane]),
      .lane_busy       (lane_busy[lane]),
      .result_done     (result_done[lane]),
      .result_reason   (result_reason[lane]),
      .result_count    (result_count[lane]),
      .result_type     (result_type[lane]),
      .result_start    (result_start[lane]),
      .result_len      (result_len[lane]),
      .result_more     (result_more[lane]),
      .result_padding  (result_padding[lane]),
      .result_upper    (result_upper[lane]),
      .result_fixed_nh (result_fixed_nh[lane]),
      .result_plen     (result_plen[lane]),
      .result_policy   (result_policy[lane])
    );
  end

  // ---------------------------------------------------------------------------
  // Result table and order checker
  // ---------------------------------------------------------------------------

  logic            entry_valid;
  logic            entry_protocol;
  logic [3:0]      entry_reason;
  logic [3:0]      entry_count;
  logic [7:0][1:0] entry_type;
  logic [7:0][5:0] entry_start;
  logic [7:0][5:0] entry_len;
  logic [7:0]      entry_more;
  logic [7:0]      entry_padding;
  logic [7:0]      entry_upper;
  logic [7:0]      entry_fixed_nh;
  logic [15:0]     entry_plen;
  logic [11:0]     entry_policy;
  logic            table_busy;
  logic            map_valid;
  ehn_pkg::map_t   map;
  logic            parse_busy;

  ehn_result_table #(
    .LANES  (LANES),
    .LANE_W (LANE_W)
  ) u_result_table (
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .seq_push       (seq_push),
    .seq_pass       (seq_pass),
    .seq_lane       (seq_lane),
    .seq_settle     (seq_settle),
    .seq_cut        (seq_cut),
    .lane_done      (result_done),
    .lane_reason    (result_reason),
    .lane_count     (result_count),
    .lane_type      (result_type),
    .lane_start     (result_start),
    .lane_len       (result_len),
    .lane_more      (result_more),
    .lane_padding   (result_padding),
    .lane_upper     (result_upper),
    .lane_fixed_nh  (result_fixed_nh),
    .lane_plen      (result_plen),
    .lane_policy    (result_policy),
    .lane_release   (lane_release),
    .entry_valid    (entry_valid),
    .entry_protocol (entry_protocol),
    .entry_reason   (entry_reason),
    .entry_count    (entry_count),
    .entry_type     (entry_type),
    .entry_start    (entry_start),
    .entry_len      (entry_len),
    .entry_more     (entry_more),
    .entry_padding  (entry_padding),
    .entry_upper    (entry_upper),
    .entry_fixed_nh (entry_fixed_nh),
    .entry_plen     (entry_plen),
    .entry_policy   (entry_policy),
    .table_busy     (table_busy)
  );

  ehn_order_checker u_order_checker (
    .clk              (clk),
    .core_rst_n       (core_rst_n),
    .scan_en          (scan_en),
    .entry_valid      (entry_valid),
    .entry_protocol   (entry_protocol),
    .entry_reason     (entry_reason),
    .entry_count      (entry_count),
    .entry_type       (entry_type),
    .entry_start      (entry_start),
    .entry_len        (entry_len),
    .entry_more       (entry_more),
    .entry_padding    (entry_padding),
    .entry_upper      (entry_upper),
    .entry_fixed_nh   (entry_fixed_nh),
    .entry_plen       (entry_plen),
    .entry_policy     (entry_policy),
    .ingress_busy     (ingress_busy),
    .table_busy       (table_busy),
    .map_valid        (map_valid),
    .map              (map),
    .cnt_inc_packets  (cnt_inc_packets),
    .cnt_inc_modified (cnt_inc_modified),
    .cnt_inc_passed   (cnt_inc_passed),
    .cnt_inc_removed  (cnt_inc_removed),
    .parse_busy       (parse_busy)
  );

  // ---------------------------------------------------------------------------
  // Memory self-test
  // ---------------------------------------------------------------------------

  logic                    bist_sel;
  logic                    bist_wen;
  logic [5:0]              bist_waddr;
  logic [63:0]             bist_wdata;
  logic [63:0]             bist_wmask;
  logic                    bist_ren;
  logic [5:0]              bist_raddr;
  logic [MACROS-1:0][63:0] rdata;
  logic                    egress_busy;

  ehn_mbist #(
    .MACROS (MACROS)
  ) u_mbist (
    .clk          (clk),
    .core_rst_n   (core_rst_n),
    .start        (mbist_start),
    .parse_busy   (parse_busy),
    .egress_busy  (egress_busy),
    .mbist_active (mbist_active),
    .bist_sel     (bist_sel),
    .bist_wen     (bist_wen),
    .bist_waddr   (bist_waddr),
    .bist_wdata   (bist_wdata),
    .bist_wmask   (bist_wmask),
    .bist_ren     (bist_ren),
    .bist_raddr   (bist_raddr),
    .rdata        (rdata),
    .done         (mbist_done),
    .fail_macro   (mbist_fail_macro)
  );

  // ---------------------------------------------------------------------------
  // Delay line
  // ---------------------------------------------------------------------------

  logic       read_start;
  logic       read_valid;
  logic       read_first;
  logic       read_last;
  logic [6:0] read_keep_bytes;
  logic       read_proto_err;
  logic       read_busy;
  logic       sideband_ren;

  // One set of test inputs drives all ten macros in parallel
  ehn_delay_line #(
    .WINDOW_BYTES (WINDOW_BYTES)
  ) u_delay_line (
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .dl_wen          (dl_wen),
    .dl_wdata        (dl_wdata),
    .dl_wkeep        (dl_wkeep),
    .dl_wuser        (dl_wuser),
    .ctl_valid       (ctl_valid),
    .ctl_first       (ctl_first),
    .ctl_last        (ctl_last),
    .ctl_keep_bytes  (ctl_keep_bytes),
    .ctl_proto_err   (ctl_proto_err),
    .sideband_ren    (sideband_ren),
    .read_start      (read_start),
    .read_valid      (read_valid),
    .read_first      (read_first),
    .read_last       (read_last),
    .read_keep_bytes (read_keep_bytes),
    .read_proto_err  (read_proto_err),
    .read_busy       (read_busy),
    .rdata           (rdata),
    .bist_sel        ({MACROS{bist_sel}}),
    .bist_wen        ({MACROS{bist_wen}}),
    .bist_waddr      ({MACROS{bist_waddr}}),
    .bist_wdata      ({MACROS{bist_wdata}}),
    .bist_wmask      ({MACROS{bist_wmask}}),
    .bist_ren        ({MACROS{bist_ren}}),
    .bist_raddr      ({MACROS{bist_raddr}})
  );

  // ---------------------------------------------------------------------------
  // Egress window, gather and rewriter
  // ---------------------------------------------------------------------------

  localparam int BANK_WORDS = ehn_pkg::BEAT_WORDS * ehn_pkg::head_beats(WINDOW_BYTES);
  localparam int HIST_TAPS  = 2 * ehn_pkg::max_offset(WINDOW_BYTES) + 1;

  logic [BANK_WORDS-1:0][63:0]     bank_words;
  logic [HIST_TAPS-1:0][7:0][63:0] history_words;
  logic [7:0][BANK_WORDS-1:0]      bank_select;
  logic [7:0][HIST_TAPS-1:0]       history_select;
  logic [7:0][63:0]                gather_data;

  logic                            beat_valid;
  logic                            beat_last;
  logic [5:0]                      beat_last_byte;
  logic                            beat_proto_err;
  logic                            beat_pass;
  logic [3:0]                      beat_reason;
  logic                            beat_modified;
  logic                            beat_fixed_write;
  logic [7:0]                      beat_fixed_nh;
  logic                            beat_plen_write;
  logic [15:0]                     beat_plen;
  logic [7:0]                      beat_nh_write;
  logic [7:0][7:0]                 beat_nh;
  logic                            window_busy;

  ehn_egress_window #(
    .WINDOW_BYTES (WINDOW_BYTES)
  ) u_egress_window (
    .clk              (clk),
    .core_rst_n       (core_rst_n),
    .scan_en          (scan_en),
    .map_valid        (map_valid),
    .map              (map),
    .read_start       (read_start),
    .read_valid       (read_valid),
    .read_first       (read_first),
    .read_last        (read_last),
    .read_keep_bytes  (read_keep_bytes),
    .read_proto_err   (read_proto_err),
    .read_busy        (read_busy),
    .read_words       (rdata[7:0]),
    .bank_words       (bank_words),
    .history_words    (history_words),
    .bank_select      (bank_select),
    .history_select   (history_select),
    .beat_valid       (beat_valid),
    .beat_last        (beat_last),
    .beat_last_byte   (beat_last_byte),
    .beat_proto_err   (beat_proto_err),
    .beat_pass        (beat_pass),
    .beat_reason      (beat_reason),
    .beat_modified    (beat_modified),
    .beat_fixed_write (beat_fixed_write),
    .beat_fixed_nh    (beat_fixed_nh),
    .beat_plen_write  (beat_plen_write),
    .beat_plen        (beat_plen),
    .beat_nh_write    (beat_nh_write),
    .beat_nh          (beat_nh),
    .sideband_ren     (sideband_ren),
    .window_busy      (window_busy)
  );

  ehn_gather #(
    .WINDOW_BYTES (WINDOW_BYTES)
  ) u_gather (
    .clk            (clk),
    .bank_words     (bank_words),
    .history_words  (history_words),
    .bank_select    (bank_select),
    .history_select (history_select),
    .gather_data    (gather_data)
  );

  ehn_rewriter u_rewriter (
    .clk              (clk),
    .core_rst_n       (core_rst_n),
    .gather_data      (gather_data),
    .keep_rdata       (rdata[8]),
    .user_rdata       (rdata[9]),
    .beat_valid       (beat_valid),
    .beat_last        (beat_last),
    .beat_last_byte   (beat_last_byte),
    .beat_proto_err   (beat_proto_err),
    .beat_pass        (beat_pass),
    .beat_reason      (beat_reason),
    .beat_modified    (beat_modified),
    .beat_fixed_write (beat_fixed_write),
    .beat_fixed_nh    (beat_fixed_nh),
    .beat_plen_write  (beat_plen_write),
    .beat_plen        (beat_plen),
    .beat_nh_write    (beat_nh_write),
    .beat_nh          (beat_nh),
    .window_busy      (window_busy),
    .m_axis_tdata     (m_axis_tdata),
    .m_axis_tkeep     (m_axis_tkeep),
    .m_axis_tuser     (m_axis_tuser),
    .m_axis_tlast     (m_axis_tlast),
    .m_axis_tvalid    (m_axis_tvalid),
    .egress_busy      (egress_busy)
  );

endmodule
