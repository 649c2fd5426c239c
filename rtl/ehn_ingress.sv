// ---------------------------------------------------------------------------
// ehn_ingress.sv    Input register, framing and lane assignment
// ---------------------------------------------------------------------------

module ehn_ingress
  import ehn_pkg::*;
#(
  parameter int WINDOW_BYTES = 256,
  parameter int LANES        = lanes_for(WINDOW_BYTES),
  parameter int LANE_W       = $clog2(LANES)
) (
  input  logic              clk,
  input  logic              core_rst_n,
  input  logic              scan_en,

  input  logic [511:0]      s_axis_tdata,
  input  logic [63:0]       s_axis_tkeep,
  input  logic [63:0]       s_axis_tuser,
  input  logic              s_axis_tlast,
  input  logic              s_axis_tvalid,

  input  logic              ingress_enable,
  input  logic [11:0]       policy,
  input  logic [LANES-1:0]  lane_busy,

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
  output logic              ingress_busy
);

  localparam int WINDOW_LIMIT = 8 * FIXED_WORDS + WINDOW_BYTES;
  localparam int BUSY_CYCLES  = lane_busy_cycles(WINDOW_BYTES);

  // -------------------------------------------------------------------------
  // Elaboration checks
  // -------------------------------------------------------------------------

  if (WINDOW_BYTES < 192 || WINDOW_BYTES > 320 || WINDOW_BYTES % 8 != 0) begin : g_window_range
    $fatal(1, "WINDOW_BYTES must be a multiple of 8 in 192..320");
  end

  // The last chunk is scanned three cycles after its fetch, no later than
  // t0 + LANE_DEADLINE, and a lane is reused 2 * LANES cycles after the
  // previous packet on it in the worst legal sequence.
  if (2 * (LANES - 1) < BUSY_CYCLES) begin : g_lane_reuse
    $fatal(1, "LANES too small for the lane-reuse rule at this WINDOW_BYTES");
  end

  if (lane_finish(WINDOW_BYTES) > LANE_DEADLINE) begin : g_lane_deadline
    $fatal(1, "head window too long for the lane deadline");
  end

  // -------------------------------------------------------------------------
  // Framing at the pins
  // -------------------------------------------------------------------------

  // Framing follows the bus through core reset as well. While the core is
  // in reset an idle cycle ends the current packet, so the framing state is
  // known by the end of any reset that holds tvalid low for a cycle.
  logic in_packet;
  logic idle_once;
  logic start_last;
  logic packet_start;
  logic early_start;
  logic gap_cut;

  assign packet_start = s_axis_tvalid && !in_packet;
  assign early_start  = packet_start && start_last;
  assign gap_cut      = !s_axis_tvalid && in_packet && idle_once;

  always_ff @(posedge clk) begin
    start_last <= packet_start;
    if (s_axis_tvalid) begin
      in_packet <= !s_axis_tlast;
      idle_once <= 1'b0;
    end else if (!core_rst_n) begin
      in_packet <= 1'b0;
      idle_once <= 1'b0;
    end else begin
      in_packet <= in_packet && !idle_once;
      idle_once <= in_packet && !idle_once;
    end
  end

  // -------------------------------------------------------------------------
  // Acceptance
  // -------------------------------------------------------------------------

  logic packet_accept;
  logic accept_now;

  assign accept_now = core_rst_n && (packet_start ? ingress_enable : packet_accept);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      packet_accept <= 1'b0;
    end else begin
      packet_accept <= accept_now;
    end
  end

  // -------------------------------------------------------------------------
  // Beat register
  // -------------------------------------------------------------------------

  logic        beat_valid;
  logic        beat_first;
  logic        beat_early;
  logic        beat_last;
  logic        start_now;
  logic        cut_seen;
  logic        beat_gclk;

  logic [6:0]  keep_bytes;
  logic [6:0]  keep_bytes_in;

  // tkeep is contiguous from bit 0, so the byte count is the position of its
  // last one, decoded from the thermometer code without an adder. The decode
  // is made at the pins, so the packet end logic starts from flops.
  always_comb begin
    logic [64:0] mask;
    mask          = {1'b0, s_axis_tkeep};
    keep_bytes_in = '0;
    for (int k = 0; k < 7; k++) begin
      for (int j = 0; j < 64; j++) begin
        if (((j + 1) >> k) % 2 == 1 && mask[j] && !mask[j+1]) begin
          keep_bytes_in[k] = 1'b1;
        end
      end
    end
  end

  ehn_clock_gate u_cg_beat (.clk(clk), .enable(s_axis_tvalid), .scan_en(scan_en), .gclk(beat_gclk));

  always_ff @(posedge beat_gclk) begin
    dl_wdata   <= s_axis_tdata;
    dl_wkeep   <= s_axis_tkeep;
    dl_wuser   <= s_axis_tuser;
    keep_bytes <= keep_bytes_in;
  end

  always_ff @(posedge clk) begin
    beat_first <= packet_start;
    beat_early <= early_start;
    beat_last  <= s_axis_tlast;
    if (packet_start) begin
      start_policy <= policy;
    end
  end

  // start_now equals beat_valid && beat_first. It has its own flop because
  // beat_first drives the wide chunk select, and the packet start must reach
  // the lanes and the result table without that load.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      beat_valid <= 1'b0;
      start_now  <= 1'b0;
      cut_seen   <= 1'b0;
    end else begin
      beat_valid <= s_axis_tvalid && accept_now;
      start_now  <= s_axis_tvalid && accept_now && packet_start;
      cut_seen   <= gap_cut && packet_accept;
    end
  end

  assign dl_wen = beat_valid;

  // -------------------------------------------------------------------------
  // Byte and beat counts
  // -------------------------------------------------------------------------

  logic [9:0] byte_count;
  logic [9:0] bytes_before;
  logic [9:0] bytes_sum;
  logic [9:0] bytes_now;
  logic [3:0] beat_count;

  assign bytes_before = beat_first ? 10'd0 : byte_count;
  assign bytes_sum    = bytes_before + 10'(keep_bytes);
  assign bytes_now    = (bytes_sum > 10'(WINDOW_LIMIT)) ? 10'(WINDOW_LIMIT) : bytes_sum;
  // Beat index of the registered beat
  // It is registered from the pins rather than selected by beat_first, so
  // the lanes' fetch and store selects start from a flop.
  logic [3:0] index_next;
  logic [3:0] index_after;

  assign index_after = (beat_index == 4'd15) ? 4'd15 : beat_index + 4'd1;
  assign index_next  = packet_start ? 4'd0 : (beat_valid ? index_after : beat_count);

  always_ff @(posedge clk) begin
    beat_index <= index_next;
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      byte_count <= bytes_now;
      beat_count <= index_after;
    end
  end

  // -------------------------------------------------------------------------
  // Lane assignment
  // -------------------------------------------------------------------------

  logic [LANE_W-1:0] next_lane;
  logic [LANES-1:0]  packet_lane;
  logic              packet_early;
  logic              start_pass;
  logic [LANES-1:0]  target_lane;

  always_comb begin
    target_lane = '0;
    target_lane[next_lane] = 1'b1;
  end

  // The busy flags are taken from the cycle before, which cuts the path from
  // every lane's state through the start decision into the lanes. The
  // lane-reuse rule frees a lane one cycle ahead of its next packet, so the
  // older flag gives the same decision in every legal sequence.
  logic [LANES-1:0]  lane_busy_q;

  always_ff @(posedge clk) begin
    lane_busy_q <= lane_busy;
  end

  assign start_pass = beat_early || lane_busy_q[next_lane];
  assign lane_start = (start_now && !start_pass) ? target_lane : '0;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      next_lane    <= '0;
      packet_lane  <= '0;
      packet_early <= 1'b0;
    end else if (start_now) begin
      packet_lane  <= lane_start;
      packet_early <= beat_early;
      if (!beat_early) begin
        next_lane <= (next_lane == LANE_W'(LANES - 1)) ? '0 : next_lane + 1'b1;
      end
    end
  end

  assign lane_beat    = !beat_valid ? '0 : (beat_first ? lane_start : packet_lane);
  assign bypass_chunk = (beat_index == 4'd0) ? dl_wdata[511:256] : dl_wdata[255:0];

  // Lane-busy check
  // The lane timing releases every lane before its next turn, protocol
  // errors included, so a busy lane here is a design fault.
  always_ff @(posedge clk) begin
    if (core_rst_n && start_now && !beat_early) begin
      assert (!lane_busy[next_lane])
        else $error("packet start finds lane %0d busy", next_lane);
    end
  end

  // -------------------------------------------------------------------------
  // Packet end to the lanes
  // -------------------------------------------------------------------------

  always_comb begin
    if (cut_seen) begin
      lane_end  = packet_lane;
      end_words = 7'(byte_count >> 3);
      end_short = byte_count < 10'(8 * FIXED_WORDS);
      end_cut   = byte_count < 10'(WINDOW_LIMIT);
    end else begin
      lane_end  = (beat_valid && beat_last) ? lane_beat : '0;
      end_words = 7'(bytes_now >> 3);
      end_short = bytes_now < 10'(8 * FIXED_WORDS);
      end_cut   = 1'b0;
    end
  end

  // -------------------------------------------------------------------------
  // Sequence entries
  // -------------------------------------------------------------------------

  logic window_reached;

  assign window_reached = (bytes_now == 10'(WINDOW_LIMIT)) && (bytes_before != 10'(WINDOW_LIMIT));

  assign seq_push   = start_now;
  assign seq_pass   = start_pass;
  assign seq_lane   = next_lane;
  assign seq_settle = (beat_valid && (beat_last || window_reached)) ||
                      (cut_seen && byte_count < 10'(WINDOW_LIMIT));
  assign seq_cut    = cut_seen;

  assign cnt_inc_proto_err = (start_now && beat_early) || cut_seen;

  // -------------------------------------------------------------------------
  // Control stream
  // -------------------------------------------------------------------------

  logic       stage2_valid;
  logic       stage2_first;
  logic       stage2_last;
  logic [6:0] stage2_keep;
  logic       stage2_early;
  logic       stage3_valid;
  logic       stage3_first;
  logic       stage3_last;
  logic [6:0] stage3_keep;
  logic       stage3_early;

  always_ff @(posedge clk) begin
    stage2_first <= beat_first;
    stage2_last  <= beat_last;
    stage2_keep  <= keep_bytes;
    stage2_early <= beat_first ? beat_early : packet_early;
    stage3_first <= stage2_first;
    stage3_last  <= stage2_last;
    stage3_keep  <= stage2_keep;
    stage3_early <= stage2_early;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      stage2_valid   <= 1'b0;
      stage3_valid   <= 1'b0;
      ctl_valid      <= 1'b0;
      ctl_first      <= 1'b0;
      ctl_last       <= 1'b0;
      ctl_keep_bytes <= '0;
      ctl_proto_err  <= 1'b0;
    end else begin
      stage2_valid   <= beat_valid;
      stage3_valid   <= stage2_valid;
      ctl_valid      <= stage3_valid;
      ctl_first      <= stage3_valid && stage3_first;
      ctl_last       <= stage3_valid && (stage3_last || cut_seen);
      ctl_keep_bytes <= stage3_valid ? stage3_keep : 7'd0;
      ctl_proto_err  <= stage3_valid && (stage3_early || cut_seen);
    end
  end

  assign ingress_busy = beat_valid || stage2_valid || stage3_valid || ctl_valid;

endmodule
