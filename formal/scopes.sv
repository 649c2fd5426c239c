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
// of a cut packet, until the walker goes idle. The result table passes that
// packet with PROTOCOL and reads neither. fault is 1 in a cycle that breaks
// the rule.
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
