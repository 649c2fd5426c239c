// ---------------------------------------------------------------------------
// scopes.sv    Partial tops that bound each mutant proof
// ---------------------------------------------------------------------------

// Egress window and rewriter. The gather is left out, so its inputs (bank,
// history and selects) are compared and its register is a free input.
module proof_egress #(
  parameter  int WINDOW_BYTES = 192,
  localparam int BANK_WORDS   = ehn_pkg::BEAT_WORDS * ehn_pkg::head_beats(WINDOW_BYTES),
  localparam int HIST_TAPS    = 2 * ehn_pkg::max_offset(WINDOW_BYTES) + 1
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
  input  logic [7:0][63:0]                 gather_data,
  input  logic [63:0]                      keep_rdata,
  input  logic [63:0]                      user_rdata,

  output logic [BANK_WORDS-1:0][63:0]      bank_words,
  output logic [HIST_TAPS-1:0][7:0][63:0]  history_words,
  output logic [7:0][BANK_WORDS-1:0]       bank_select,
  output logic [7:0][HIST_TAPS-1:0]        history_select,
  output logic                             sideband_ren,
  output logic [511:0]                     m_axis_tdata,
  output logic [63:0]                      m_axis_tkeep,
  output logic [63:0]                      m_axis_tuser,
  output logic                             m_axis_tlast,
  output logic                             m_axis_tvalid,
  output logic                             egress_busy
);

  logic            beat_valid;
  logic            beat_last;
  logic [5:0]      beat_last_byte;
  logic            beat_proto_err;
  logic            beat_pass;
  logic [3:0]      beat_reason;
  logic            beat_modified;
  logic            beat_fixed_write;
  logic [7:0]      beat_fixed_nh;
  logic            beat_plen_write;
  logic [15:0]     beat_plen;
  logic [7:0]      beat_nh_write;
  logic [7:0][7:0] beat_nh;
  logic            window_busy;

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
    .read_words       (read_words),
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

  ehn_rewriter u_rewriter (
    .clk              (clk),
    .core_rst_n       (core_rst_n),
    .gather_data      (gather_data),
    .keep_rdata       (keep_rdata),
    .user_rdata       (user_rdata),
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

// Ingress and the parse lane on lane index 0. The busy flags of the other
// lanes and the release of lane 0 are free inputs.
module proof_lane #(
  parameter  int WINDOW_BYTES = 192,
  localparam int LANES        = ehn_pkg::lanes_for(WINDOW_BYTES),
  localparam int LANE_W       = $clog2(LANES)
) (
  input  logic              clk,
  input  logic              core_rst_n,
  input  logic [511:0]      s_axis_tdata,
  input  logic [63:0]       s_axis_tkeep,
  input  logic [63:0]       s_axis_tuser,
  input  logic              s_axis_tlast,
  input  logic              s_axis_tvalid,
  input  logic              ingress_enable,
  input  logic [11:0]       policy,
  input  logic [LANES-1:1]  other_busy,
  input  logic              lane_release,

  output logic              dl_wen,
  output logic [511:0]      dl_wdata,
  output logic [63:0]       dl_wkeep,
  output logic [63:0]       dl_wuser,
  output logic              ctl_valid,
  output logic              ctl_first,
  output logic              ctl_last,
  output logic [6:0]        ctl_keep_bytes,
  output logic              ctl_proto_err,
  output logic [LANES-1:0]  lane_start,
  output logic [LANES-1:0]  lane_beat,
  output logic [3:0]        beat_index,
  output logic [255:0]      bypass_chunk,
  output logic [11:0]       start_policy,
  output logic [LANES-1:0]  lane_end,
  output logic [6:0]        end_words,
  output logic              end_short,
  output logic              end_cut,
  output logic              seq_push,
  output logic              seq_pass,
  output logic [LANE_W-1:0] seq_lane,
  output logic              seq_settle,
  output logic              seq_cut,
  output logic              cnt_inc_proto_err,
  output logic              ingress_busy,

  output logic              lane_busy,
  output logic              result_done,
  output logic [3:0]        result_reason,
  output logic [3:0]        result_count,
  output logic [7:0][1:0]   result_type,
  output logic [7:0][5:0]   result_start,
  output logic [7:0][5:0]   result_len,
  output logic [7:0]        result_more,
  output logic [7:0]        result_padding,
  output logic [7:0]        result_upper,
  output logic [7:0]        result_fixed_nh,
  output logic [15:0]       result_plen,
  output logic [11:0]       result_policy
);

  // Scan enable held low
  // With scan_en high the clock gates load the chunk and decode registers
  // without a fetch, which only the scan tests exercise. The functional
  // testbench, the one that judges these mutants, holds scan_en at 0.
  logic scan_en;

  assign scan_en = 1'b0;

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
    .lane_busy         ({other_busy, lane_busy}),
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

  ehn_parse_lane #(
    .WINDOW_BYTES (WINDOW_BYTES)
  ) u_parse_lane (
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .scan_en         (scan_en),
    .lane_start      (lane_start[0]),
    .lane_beat       (lane_beat[0]),
    .beat_index      (beat_index),
    .beat_data       (dl_wdata),
    .bypass_chunk    (bypass_chunk),
    .start_policy    (start_policy),
    .lane_end        (lane_end[0]),
    .end_words       (end_words),
    .end_short       (end_short),
    .end_cut         (end_cut),
    .lane_release    (lane_release),
    .lane_busy       (lane_busy),
    .result_done     (result_done),
    .result_reason   (result_reason),
    .result_count    (result_count),
    .result_type     (result_type),
    .result_start    (result_start),
    .result_len      (result_len),
    .result_more     (result_more),
    .result_padding  (result_padding),
    .result_upper    (result_upper),
    .result_fixed_nh (result_fixed_nh),
    .result_plen     (result_plen),
    .result_policy   (result_policy)
  );

endmodule

// Rule for the walker's over-limit compare without a chunk. Outside a
// packet cut inside its head window, that compare never finds the walk
// over its limit, and in a cut packet no chunk is walked after it has.
// With the compare held at 0 the walk then differs only in done and reason
// of a cut packet, until the walker goes idle, and the result table passes
// that packet with PROTOCOL (proof_walk_shadow, proof_walk_reason and
// proof_walk_checker). fault is 1 in a cycle that breaks the rule.
module proof_walk_rule #(
  parameter  int WINDOW_BYTES = 192,
  localparam int LANES        = ehn_pkg::lanes_for(WINDOW_BYTES)
) (
  input  logic              clk,
  input  logic              core_rst_n,
  input  logic [511:0]      s_axis_tdata,
  input  logic [63:0]       s_axis_tkeep,
  input  logic [63:0]       s_axis_tuser,
  input  logic              s_axis_tlast,
  input  logic              s_axis_tvalid,
  input  logic              ingress_enable,
  input  logic [11:0]       policy,
  input  logic [LANES-1:1]  other_busy,
  input  logic              lane_release,

  output logic              fault
);

  logic [LANES-1:0] lane_start;
  logic [LANES-1:0] lane_end;
  logic             end_cut;
  logic             cut_held;
  logic             walking;
  logic             beyond;
  logic             stopped;

  proof_lane #(
    .WINDOW_BYTES (WINDOW_BYTES)
  ) u_lane (
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tkeep   (s_axis_tkeep),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tvalid  (s_axis_tvalid),
    .ingress_enable (ingress_enable),
    .policy         (policy),
    .other_busy     (other_busy),
    .lane_release   (lane_release),
    .lane_start     (lane_start),
    .lane_end       (lane_end),
    .end_cut        (end_cut)
  );

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      cut_held <= 1'b0;
    end else if (lane_start[0]) begin
      cut_held <= lane_end[0] && end_cut;
    end else if (lane_end[0]) begin
      cut_held <= end_cut;
    end
  end

  // Terms of the chunk step that gate position_over
  assign walking = !u_lane.u_parse_lane.u_walker.idle &&
                   !u_lane.u_parse_lane.u_walker.walk_hold &&
                   !u_lane.u_parse_lane.u_walker.done &&
                   u_lane.u_parse_lane.u_walker.version_ok &&
                   !u_lane.u_parse_lane.u_walker.short_seen;

  assign beyond  = !u_lane.u_parse_lane.u_walker.decode_valid &&
                   $signed({1'b0, u_lane.u_parse_lane.u_walker.position_ahead}) >
                   u_lane.u_parse_lane.u_walker.limit_ahead - 8'sd4;

  // Cut packet stopped by the compare, until the walker goes idle
  always_ff @(posedge clk) begin
    if (!core_rst_n || u_lane.u_parse_lane.u_walker.idle) begin
      stopped <= 1'b0;
    end else if (cut_held && walking && beyond) begin
      stopped <= 1'b1;
    end
  end

  assign fault = (!cut_held && walking && beyond) ||
                 (stopped && u_lane.u_parse_lane.u_walker.decode_valid);

endmodule

// Rule for the cut-path short-packet compare with byte_count[5] held at 0.
// tkeep is built as specification section 2.1 requires, all ones on a beat
// without tlast and bytes 0 to last_bytes on a beat with tlast, so a cut
// packet has a multiple of 64 bytes or the window limit. fault is 1 in a
// cycle in which the held bit changes the compare.
module proof_cut_rule #(
  parameter  int WINDOW_BYTES = 192,
  localparam int LANES        = ehn_pkg::lanes_for(WINDOW_BYTES),
  localparam int LANE_W       = $clog2(LANES)
) (
  input  logic              clk,
  input  logic              core_rst_n,
  input  logic [511:0]      s_axis_tdata,
  input  logic [5:0]        last_bytes,
  input  logic [63:0]       s_axis_tuser,
  input  logic              s_axis_tlast,
  input  logic              s_axis_tvalid,
  input  logic              ingress_enable,
  input  logic [11:0]       policy,
  input  logic [LANES-1:0]  lane_busy,

  output logic              fault
);

  logic [63:0] keep;
  logic [9:0]  count;
  logic [9:0]  count_held;

  assign keep = s_axis_tlast ? 64'((65'd1 << (7'(last_bytes) + 7'd1)) - 65'd1) : '1;

  // Scan enable held low, as in proof_lane
  ehn_ingress #(
    .WINDOW_BYTES (WINDOW_BYTES),
    .LANES        (LANES),
    .LANE_W       (LANE_W)
  ) u_ingress (
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .scan_en        (1'b0),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tkeep   (keep),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tvalid  (s_axis_tvalid),
    .ingress_enable (ingress_enable),
    .policy         (policy),
    .lane_busy      (lane_busy)
  );

  assign count      = u_ingress.byte_count;
  assign count_held = {count[9:6], 1'b0, count[4:0]};
  assign fault      = u_ingress.cut_seen && ((count < 10'd40) != (count_held < 10'd40));

endmodule

// Rule for the BIST read enable held at 1. A macro then also reads in every
// cycle in which BIST select is set and the RTL issues no read. Only its read
// register changes, because the write port does not use the read enable.
// stale marks a macro whose read register may differ from the RTL's since
// such a cycle, until a read on both. The read data is sampled only by the
// BIST compare, the rotation register and the rewriter's tkeep and tuser,
// each qualified as below, and fault is 1 in a cycle in which a stale macro
// is sampled. The core reset, the BIST start, the lane and table busy flags,
// the ring side of the core registers and the map from the order checker are
// free inputs. Scan enable is held low, as in every mode but shift
// (specification section 9.2).
module proof_bist_rule #(
  parameter  int WINDOW_BYTES = 192,
  localparam int LANES        = ehn_pkg::lanes_for(WINDOW_BYTES),
  localparam int LANE_W       = $clog2(LANES),
  localparam int MACROS       = 10
) (
  input  logic              clk,
  input  logic              core_rst_n,
  input  logic              ring_rst_core_n,
  input  logic [511:0]      s_axis_tdata,
  input  logic [63:0]       s_axis_tkeep,
  input  logic [63:0]       s_axis_tuser,
  input  logic              s_axis_tlast,
  input  logic              s_axis_tvalid,
  input  logic              policy_req,
  input  logic [11:0]       policy_xfer,
  input  logic              snap_req,
  input  logic [LANES-1:0]  lane_busy,
  input  logic              table_busy,
  input  logic              map_valid,
  input  ehn_pkg::map_t     map,
  input  logic              mbist_start,

  output logic              fault
);

  // Scan enable held low
  logic scan_en;

  assign scan_en = 1'b0;

  // Ingress and its enable
  logic              mbist_active;
  logic              ingress_enable;
  logic [11:0]       policy;
  logic              ingress_busy;
  logic              parse_busy;
  logic              dl_wen;
  logic [511:0]      dl_wdata;
  logic [63:0]       dl_wkeep;
  logic [63:0]       dl_wuser;
  logic              ctl_valid;
  logic              ctl_first;
  logic              ctl_last;
  logic [6:0]        ctl_keep_bytes;
  logic              ctl_proto_err;

  ehn_core_regs u_core_regs (
    .clk               (clk),
    .core_rst_n        (core_rst_n),
    .ring_rst_core_n   (ring_rst_core_n),
    .policy_req        (policy_req),
    .policy_xfer       (policy_xfer),
    .snap_req          (snap_req),
    .cnt_inc_packets   (1'b0),
    .cnt_inc_modified  (1'b0),
    .cnt_inc_passed    (1'b0),
    .cnt_inc_removed   (4'd0),
    .cnt_inc_proto_err (1'b0),
    .mbist_active      (mbist_active),
    .policy            (policy),
    .ingress_enable    (ingress_enable)
  );

  ehn_ingress #(
    .WINDOW_BYTES (WINDOW_BYTES),
    .LANES        (LANES),
    .LANE_W       (LANE_W)
  ) u_ingress (
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tkeep   (s_axis_tkeep),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tvalid  (s_axis_tvalid),
    .ingress_enable (ingress_enable),
    .policy         (policy),
    .lane_busy      (lane_busy),
    .dl_wen         (dl_wen),
    .dl_wdata       (dl_wdata),
    .dl_wkeep       (dl_wkeep),
    .dl_wuser       (dl_wuser),
    .ctl_valid      (ctl_valid),
    .ctl_first      (ctl_first),
    .ctl_last       (ctl_last),
    .ctl_keep_bytes (ctl_keep_bytes),
    .ctl_proto_err  (ctl_proto_err),
    .ingress_busy   (ingress_busy)
  );

  // Order checker busy terms other than the ingress
  assign parse_busy = ingress_busy | table_busy | map_valid;

  // Self-test and delay line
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
    .rdata        (rdata)
  );

  logic       read_start;
  logic       read_valid;
  logic       read_first;
  logic       read_last;
  logic [6:0] read_keep_bytes;
  logic       read_proto_err;
  logic       read_busy;
  logic       sideband_ren;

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

  // Egress window and rewriter
  logic            beat_valid;
  logic            beat_last;
  logic [5:0]      beat_last_byte;
  logic            beat_proto_err;
  logic            beat_pass;
  logic [3:0]      beat_reason;
  logic            beat_modified;
  logic            beat_fixed_write;
  logic [7:0]      beat_fixed_nh;
  logic            beat_plen_write;
  logic [15:0]     beat_plen;
  logic [7:0]      beat_nh_write;
  logic [7:0][7:0] beat_nh;
  logic            window_busy;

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

  ehn_rewriter u_rewriter (
    .clk              (clk),
    .core_rst_n       (core_rst_n),
    .gather_data      ('0),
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
    .egress_busy      (egress_busy)
  );

  // Read registers that may differ under the mutant
  // The read register has no reset, so neither has stale.
  logic [MACROS-1:0] quiet;
  logic [MACROS-1:0] read_edge;
  logic [MACROS-1:0] stale;

  for (genvar m = 0; m < MACROS; m++) begin : g_stale
    assign quiet[m]     = u_delay_line.g_macro[m].u_ram.bist_sel && !u_delay_line.g_macro[m].u_ram.bist_ren;
    assign read_edge[m] = u_delay_line.g_macro[m].u_ram.macro_ren;

    always_ff @(posedge clk) begin
      if (quiet[m]) begin
        stale[m] <= 1'b1;
      end else if (read_edge[m]) begin
        stale[m] <= 1'b0;
      end
    end
  end

  // Samples of the read data
  logic compare_sample;
  logic rotate_sample;
  logic sideband_sample;

  assign compare_sample  = u_mbist.expect_valid[1];
  assign rotate_sample   = u_egress_window.u_rotate_gate.enable | u_egress_window.u_rotate_gate.scan_en;
  assign sideband_sample = u_rewriter.emit;

  assign fault = (compare_sample && (|stale)) ||
                 (rotate_sample && (|stale[7:0])) ||
                 (sideband_sample && (|stale[9:8]));

endmodule


// Rule for where the walker with the position_over edit differs from the
// RTL walker. A second walker carrying the edit (module
// ehn_chain_walker_position_over, made by prove_mutant.py) takes the inputs
// of the lane 0 walker. fault is 1 in a cycle in which the two differ in an
// output other than done and reason, differ in done or reason while lane 0
// holds no packet cut inside its head window, or give a different lane
// result done. Inside the lane the walker reaches only the scanner (bound
// flags), the fetch (through result_done) and the lane outputs, so while
// fault stays 0 a lane with the mutant walker runs as this one does. The
// lane's cut and busy flags are rebuilt from its ports, as proof_walk_reason
// rebuilds them, and a flag that differs from the lane's register is a
// fault too. Scan enable is held low.
module proof_walk_shadow #(
  parameter  int WINDOW_BYTES = 192,
  localparam int LANES        = ehn_pkg::lanes_for(WINDOW_BYTES)
) (
  input  logic              clk,
  input  logic              core_rst_n,
  input  logic [511:0]      s_axis_tdata,
  input  logic [63:0]       s_axis_tkeep,
  input  logic [63:0]       s_axis_tuser,
  input  logic              s_axis_tlast,
  input  logic              s_axis_tvalid,
  input  logic              ingress_enable,
  input  logic [11:0]       policy,
  input  logic [LANES-1:1]  other_busy,
  input  logic              lane_release,

  output logic              fault
);

  logic [LANES-1:0] lane_start;
  logic [LANES-1:0] lane_end;
  logic             end_cut;
  logic             lane_busy;
  logic             lane_done;
  logic [3:0]       lane_reason;
  logic [3:0]       lane_count;
  logic [7:0][1:0]  lane_type;
  logic [7:0][5:0]  lane_start_word;
  logic [7:0][5:0]  lane_len;
  logic [7:0]       lane_more;
  logic [7:0]       lane_upper;

  proof_lane #(
    .WINDOW_BYTES (WINDOW_BYTES)
  ) u_lane (
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tkeep   (s_axis_tkeep),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tvalid  (s_axis_tvalid),
    .ingress_enable (ingress_enable),
    .policy         (policy),
    .other_busy     (other_busy),
    .lane_release   (lane_release),
    .lane_start     (lane_start),
    .lane_end       (lane_end),
    .end_cut        (end_cut),
    .lane_busy      (lane_busy),
    .result_done    (lane_done),
    .result_reason  (lane_reason),
    .result_count   (lane_count),
    .result_type    (lane_type),
    .result_start   (lane_start_word),
    .result_len     (lane_len),
    .result_more    (lane_more),
    .result_upper   (lane_upper)
  );

  // Mutant walker on the same inputs
  logic [3:0]      bound;
  logic [3:0]      bound_scan;
  logic [3:0][2:0] bound_index;
  logic            bound_last;
  logic            walk_done;
  logic [3:0]      walk_reason;
  logic [3:0]      walk_count;
  logic [7:0][1:0] walk_type;
  logic [7:0][5:0] walk_start;
  logic [7:0][5:0] walk_len;
  logic [7:0]      walk_more;
  logic [7:0]      walk_upper;

  ehn_chain_walker_position_over #(
    .WINDOW_BYTES (WINDOW_BYTES)
  ) u_walker (
    .clk              (clk),
    .core_rst_n       (core_rst_n),
    .scan_en          (1'b0),
    .start            (u_lane.u_parse_lane.u_walker.start),
    .release_lane     (u_lane.u_parse_lane.u_walker.release_lane),
    .start_nh         (u_lane.u_parse_lane.u_walker.start_nh),
    .start_version_ok (u_lane.u_parse_lane.u_walker.start_version_ok),
    .start_plen       (u_lane.u_parse_lane.u_walker.start_plen),
    .end_event        (u_lane.u_parse_lane.u_walker.end_event),
    .event_words      (u_lane.u_parse_lane.u_walker.event_words),
    .ended            (u_lane.u_parse_lane.u_walker.ended),
    .end_short        (u_lane.u_parse_lane.u_walker.end_short),
    .chunk_valid      (u_lane.u_parse_lane.u_walker.chunk_valid),
    .chunk_index      (u_lane.u_parse_lane.u_walker.chunk_index),
    .chunk_head       (u_lane.u_parse_lane.u_walker.chunk_head),
    .bound            (bound),
    .bound_scan       (bound_scan),
    .bound_index      (bound_index),
    .bound_last       (bound_last),
    .done             (walk_done),
    .reason           (walk_reason),
    .header_count     (walk_count),
    .header_type      (walk_type),
    .header_start     (walk_start),
    .header_len       (walk_len),
    .header_more      (walk_more),
    .upper            (walk_upper)
  );

  // Lane 0 cut and busy flags from its ports
  logic cut_held;
  logic busy_held;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      cut_held  <= 1'b0;
      busy_held <= 1'b0;
    end else begin
      if (lane_start[0]) begin
        cut_held <= lane_end[0] && end_cut;
      end else if (lane_end[0]) begin
        cut_held <= end_cut;
      end
      if (lane_start[0]) begin
        busy_held <= 1'b1;
      end else if (lane_release) begin
        busy_held <= 1'b0;
      end
    end
  end

  // Lane result done with the mutant walker, formed as in the parse lane
  logic mutant_done;

  assign mutant_done = u_lane.u_parse_lane.active &&
                       (u_lane.u_parse_lane.cut_done ||
                        (walk_done && (walk_reason != ehn_pkg::RSN_NONE || u_lane.u_parse_lane.scan_closed)));

  // Differences between the walkers
  logic walk_differs;
  logic stop_differs;

  assign walk_differs = bound       != u_lane.u_parse_lane.u_walker.bound       ||
                        bound_scan  != u_lane.u_parse_lane.u_walker.bound_scan  ||
                        bound_index != u_lane.u_parse_lane.u_walker.bound_index ||
                        bound_last  != u_lane.u_parse_lane.u_walker.bound_last  ||
                        walk_count  != lane_count                               ||
                        walk_type   != lane_type                                ||
                        walk_start  != lane_start_word                          ||
                        walk_len    != lane_len                                 ||
                        walk_more   != lane_more                                ||
                        walk_upper  != lane_upper;

  assign stop_differs = walk_done != u_lane.u_parse_lane.u_walker.done || walk_reason != lane_reason;

  assign fault = walk_differs ||
                 (!cut_held && stop_differs) ||
                 mutant_done != lane_done ||
                 cut_held != u_lane.u_parse_lane.cut_done ||
                 busy_held != lane_busy;

endmodule

// Rule for the result table taking lane 0's reason while the lane holds a
// packet cut inside its head window. Two copies of the table take the same
// sequence entries and lane results, except that copy 1 takes a free
// reason for lane 0 in those cycles. fault is 1 in a cycle in which the
// copies differ in any output but entry_reason, or differ in entry_reason
// of a valid entry that is not PROTOCOL. Every lane result field and the
// busy flags of lanes 1 to LANES-1 are free inputs. The busy and cut flags
// of lane 0 are rebuilt from its ports, and proof_walk_shadow shows that
// they equal the lane's own registers.
//
// With the lane results free the queue can take a seventeenth entry and
// hand one entry out twice. The table's own overflow check rules that out
// in the block, where every lane result is taken by t0 + 14, and the rule
// counts only the cycles before the first such push. The invariants below
// make the rule inductive, and each one is checked with it.
module proof_walk_reason #(
  parameter  int WINDOW_BYTES = 192,
  localparam int LANES        = ehn_pkg::lanes_for(WINDOW_BYTES),
  localparam int LANE_W       = $clog2(LANES),
  localparam int WINDOW_LIMIT = 8 * ehn_pkg::FIXED_WORDS + WINDOW_BYTES
) (
  input  logic                        clk,
  input  logic                        core_rst_n,
  input  logic [511:0]                s_axis_tdata,
  input  logic [63:0]                 s_axis_tkeep,
  input  logic [63:0]                 s_axis_tuser,
  input  logic                        s_axis_tlast,
  input  logic                        s_axis_tvalid,
  input  logic                        ingress_enable,
  input  logic [11:0]                 policy,
  input  logic [LANES-1:1]            other_busy,
  input  logic [LANES-1:0]            lane_done,
  input  logic [LANES-1:0][3:0]       lane_reason,
  input  logic [LANES-1:0][3:0]       lane_count,
  input  logic [LANES-1:0][7:0][1:0]  lane_type,
  input  logic [LANES-1:0][7:0][5:0]  lane_start_word,
  input  logic [LANES-1:0][7:0][5:0]  lane_len,
  input  logic [LANES-1:0][7:0]       lane_more,
  input  logic [LANES-1:0][7:0]       lane_padding,
  input  logic [LANES-1:0][7:0]       lane_upper,
  input  logic [LANES-1:0][7:0]       lane_fixed_nh,
  input  logic [LANES-1:0][15:0]      lane_plen,
  input  logic [LANES-1:0][11:0]      lane_policy,
  input  logic [3:0]                  cut_reason,

  output logic                        fault
);

  // Ingress
  logic [LANES-1:0]  lane_start;
  logic [LANES-1:0]  lane_end;
  logic              end_cut;
  logic              seq_push;
  logic              seq_pass;
  logic [LANE_W-1:0] seq_lane;
  logic              seq_settle;
  logic              seq_cut;
  logic              busy_held;

  ehn_ingress #(
    .WINDOW_BYTES (WINDOW_BYTES),
    .LANES        (LANES),
    .LANE_W       (LANE_W)
  ) u_ingress (
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .scan_en        (1'b0),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tkeep   (s_axis_tkeep),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tvalid  (s_axis_tvalid),
    .ingress_enable (ingress_enable),
    .policy         (policy),
    .lane_busy      ({other_busy, busy_held}),
    .lane_start     (lane_start),
    .lane_end       (lane_end),
    .end_cut        (end_cut),
    .seq_push       (seq_push),
    .seq_pass       (seq_pass),
    .seq_lane       (seq_lane),
    .seq_settle     (seq_settle),
    .seq_cut        (seq_cut)
  );

  // Lane 0 cut and busy flags from its ports
  logic [1:0][LANES-1:0] release_out;
  logic                  cut_held;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      cut_held  <= 1'b0;
      busy_held <= 1'b0;
    end else begin
      if (lane_start[0]) begin
        cut_held <= lane_end[0] && end_cut;
      end else if (lane_end[0]) begin
        cut_held <= end_cut;
      end
      if (lane_start[0]) begin
        busy_held <= 1'b1;
      end else if (release_out[0][0]) begin
        busy_held <= 1'b0;
      end
    end
  end

  // Lane reasons of the two copies
  logic [1:0][LANES-1:0][3:0] reason_in;

  always_comb begin
    reason_in[0] = lane_reason;
    reason_in[1] = lane_reason;
    if (cut_held) begin
      reason_in[1][0] = cut_reason;
    end
  end

  // Two copies of the result table
  for (genvar c = 0; c < 2; c++) begin : g_copy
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
      .lane_done      (lane_done),
      .lane_reason    (reason_in[c]),
      .lane_count     (lane_count),
      .lane_type      (lane_type),
      .lane_start     (lane_start_word),
      .lane_len       (lane_len),
      .lane_more      (lane_more),
      .lane_padding   (lane_padding),
      .lane_upper     (lane_upper),
      .lane_fixed_nh  (lane_fixed_nh),
      .lane_plen      (lane_plen),
      .lane_policy    (lane_policy),
      .lane_release   (release_out[c])
    );
  end

  // Table overflow
  logic overflow;
  logic overflow_seen;

  assign overflow = core_rst_n && seq_push &&
                    g_copy[0].u_result_table.occupancy == 5'd16 &&
                    !g_copy[0].u_result_table.head_ready;

  always_ff @(posedge clk) begin
    overflow_seen <= overflow_seen || overflow;
  end

  // Copies
  // Every register and output of the two tables agrees but entry_reason,
  // which agrees on a valid entry that is not PROTOCOL.
  logic copies_agree;

  assign copies_agree = g_copy[0].u_result_table.queue_lane     == g_copy[1].u_result_table.queue_lane &&
                        g_copy[0].u_result_table.queue_pass     == g_copy[1].u_result_table.queue_pass &&
                        g_copy[0].u_result_table.queue_settled  == g_copy[1].u_result_table.queue_settled &&
                        g_copy[0].u_result_table.queue_cut      == g_copy[1].u_result_table.queue_cut &&
                        g_copy[0].u_result_table.queue_aged     == g_copy[1].u_result_table.queue_aged &&
                        g_copy[0].u_result_table.head           == g_copy[1].u_result_table.head &&
                        g_copy[0].u_result_table.tail           == g_copy[1].u_result_table.tail &&
                        g_copy[0].u_result_table.occupancy      == g_copy[1].u_result_table.occupancy &&
                        g_copy[0].u_result_table.hold_valid     == g_copy[1].u_result_table.hold_valid &&
                        g_copy[0].u_result_table.hold_slot      == g_copy[1].u_result_table.hold_slot &&
                        g_copy[0].u_result_table.lane_release   == g_copy[1].u_result_table.lane_release &&
                        g_copy[0].u_result_table.entry_valid    == g_copy[1].u_result_table.entry_valid &&
                        g_copy[0].u_result_table.entry_protocol == g_copy[1].u_result_table.entry_protocol &&
                        g_copy[0].u_result_table.entry_count    == g_copy[1].u_result_table.entry_count &&
                        g_copy[0].u_result_table.entry_type     == g_copy[1].u_result_table.entry_type &&
                        g_copy[0].u_result_table.entry_start    == g_copy[1].u_result_table.entry_start &&
                        g_copy[0].u_result_table.entry_len      == g_copy[1].u_result_table.entry_len &&
                        g_copy[0].u_result_table.entry_more     == g_copy[1].u_result_table.entry_more &&
                        g_copy[0].u_result_table.entry_padding  == g_copy[1].u_result_table.entry_padding &&
                        g_copy[0].u_result_table.entry_upper    == g_copy[1].u_result_table.entry_upper &&
                        g_copy[0].u_result_table.entry_fixed_nh == g_copy[1].u_result_table.entry_fixed_nh &&
                        g_copy[0].u_result_table.entry_plen     == g_copy[1].u_result_table.entry_plen &&
                        g_copy[0].u_result_table.entry_policy   == g_copy[1].u_result_table.entry_policy &&
                        g_copy[0].u_result_table.table_busy     == g_copy[1].u_result_table.table_busy &&
                        (!g_copy[0].u_result_table.entry_valid || g_copy[0].u_result_table.entry_protocol ||
                         g_copy[0].u_result_table.entry_reason == g_copy[1].u_result_table.entry_reason);

  // Queue slot of lane 0
  // lane_slot is the slot of lane 0's last packet. While the lane is busy
  // that slot is the only live entry of lane 0, and once the packet is cut
  // the slot is settled and marked cut. A slot settled without the mark
  // sees no later cut of its packet.
  logic [3:0]  lane_slot;
  logic [3:0]  head;
  logic [3:0]  tail;
  logic [4:0]  occupancy;
  logic [15:0] live;
  logic [15:0] lane_entry;
  logic        slot_cut;
  logic        slot_settled;

  assign head         = g_copy[0].u_result_table.head;
  assign tail         = g_copy[0].u_result_table.tail;
  assign occupancy    = g_copy[0].u_result_table.occupancy;
  assign slot_cut     = g_copy[0].u_result_table.queue_cut[lane_slot];
  assign slot_settled = g_copy[0].u_result_table.queue_settled[lane_slot];

  always_ff @(posedge clk) begin
    if (lane_start[0]) begin
      lane_slot <= tail;
    end
  end

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      logic [3:0] distance;
      distance      = 4'(i) - head;
      live[i]       = {1'b0, distance} < occupancy;
      lane_entry[i] = live[i] &&
                      g_copy[0].u_result_table.queue_lane[i] == '0 &&
                      !g_copy[0].u_result_table.queue_pass[i];
    end
  end

  logic queue_hold;

  assign queue_hold = occupancy <= 5'd16 &&
                      tail == head + occupancy[3:0] &&
                      (!u_ingress.packet_lane[0] || lane_slot == tail - 4'd1) &&
                      (!busy_held || lane_slot != tail - 4'd1 || u_ingress.packet_lane[0]) &&
                      (!busy_held || lane_entry[lane_slot]) &&
                      (lane_entry & ~(busy_held ? 16'(1) << lane_slot : 16'd0)) == '0 &&
                      (!lane_start[0] || !busy_held);

  // Cut of lane 0's packet
  logic cut_open;
  logic cut_next;
  logic cut_hold;

  assign cut_open = (u_ingress.cut_seen && u_ingress.byte_count < 10'(WINDOW_LIMIT)) ||
                    (u_ingress.in_packet && u_ingress.packet_accept && !u_ingress.start_now &&
                     u_ingress.byte_count != 10'(WINDOW_LIMIT));

  assign cut_next = (u_ingress.beat_valid || (u_ingress.in_packet && u_ingress.packet_accept)) &&
                    !u_ingress.start_now;

  assign cut_hold = (!(busy_held && cut_held) || (slot_cut && slot_settled)) &&
                    (!(busy_held && u_ingress.packet_lane[0] && slot_settled && !slot_cut) || !cut_open) &&
                    (!(cut_held && u_ingress.packet_lane[0]) || !cut_next);

  // Ingress framing registers against each other
  logic framing_hold;

  assign framing_hold = u_ingress.start_now == (u_ingress.beat_valid && u_ingress.beat_first) &&
                        (!u_ingress.beat_valid || (u_ingress.in_packet != u_ingress.beat_last && !u_ingress.idle_once)) &&
                        (!u_ingress.cut_seen || (!u_ingress.in_packet && !u_ingress.beat_valid)) &&
                        (!u_ingress.beat_early || u_ingress.beat_first) &&
                        u_ingress.byte_count <= 10'(WINDOW_LIMIT);

  assign fault = !overflow_seen && !(copies_agree && queue_hold && cut_hold && framing_hold);

endmodule

// Rule for the order checker taking an entry reason that differs only on
// PROTOCOL entries and in cycles without an entry, as proof_walk_reason
// shows for the table. Copy 1 takes a free reason in those cycles. fault
// is 1 in a cycle in which an output of the two copies differs. Every
// entry field and busy input is free, and scan enable is held low.
module proof_walk_checker (
  input  logic             clk,
  input  logic             core_rst_n,
  input  logic             entry_valid,
  input  logic             entry_protocol,
  input  logic [3:0]       entry_reason,
  input  logic [3:0]       other_reason,
  input  logic [3:0]       entry_count,
  input  logic [7:0][1:0]  entry_type,
  input  logic [7:0][5:0]  entry_start,
  input  logic [7:0][5:0]  entry_len,
  input  logic [7:0]       entry_more,
  input  logic [7:0]       entry_padding,
  input  logic [7:0]       entry_upper,
  input  logic [7:0]       entry_fixed_nh,
  input  logic [15:0]      entry_plen,
  input  logic [11:0]      entry_policy,
  input  logic             ingress_busy,
  input  logic             table_busy,

  output logic             fault
);

  logic [1:0][3:0]     reason_in;
  logic [1:0]          map_valid;
  ehn_pkg::map_t [1:0] map;
  logic [1:0]          cnt_inc_packets;
  logic [1:0]          cnt_inc_modified;
  logic [1:0]          cnt_inc_passed;
  logic [1:0][3:0]     cnt_inc_removed;
  logic [1:0]          parse_busy;

  assign reason_in[0] = entry_reason;
  assign reason_in[1] = (entry_valid && !entry_protocol) ? entry_reason : other_reason;

  for (genvar c = 0; c < 2; c++) begin : g_copy
    ehn_order_checker u_order_checker (
      .clk              (clk),
      .core_rst_n       (core_rst_n),
      .scan_en          (1'b0),
      .entry_valid      (entry_valid),
      .entry_protocol   (entry_protocol),
      .entry_reason     (reason_in[c]),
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
      .map_valid        (map_valid[c]),
      .map              (map[c]),
      .cnt_inc_packets  (cnt_inc_packets[c]),
      .cnt_inc_modified (cnt_inc_modified[c]),
      .cnt_inc_passed   (cnt_inc_passed[c]),
      .cnt_inc_removed  (cnt_inc_removed[c]),
      .parse_busy       (parse_busy[c])
    );
  end

  assign fault = map_valid[0]        != map_valid[1]        ||
                 map[0]              != map[1]              ||
                 cnt_inc_packets[0]  != cnt_inc_packets[1]  ||
                 cnt_inc_modified[0] != cnt_inc_modified[1] ||
                 cnt_inc_passed[0]   != cnt_inc_passed[1]   ||
                 cnt_inc_removed[0]  != cnt_inc_removed[1]  ||
                 parse_busy[0]       != parse_busy[1];

endmodule
