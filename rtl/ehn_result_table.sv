// ---------------------------------------------------------------------------
// ehn_result_table.sv    Packet order queue and lane result select
// ---------------------------------------------------------------------------

module ehn_result_table
  import ehn_pkg::*;
#(
  parameter int LANES  = 5,
  parameter int LANE_W = $clog2(LANES)
) (
  input  logic                        clk,
  input  logic                        core_rst_n,

  input  logic                        seq_push,
  input  logic                        seq_pass,
  input  logic [LANE_W-1:0]           seq_lane,
  input  logic                        seq_settle,
  input  logic                        seq_cut,

  input  logic [LANES-1:0]            lane_done,
  input  logic [LANES-1:0][3:0]       lane_reason,
  input  logic [LANES-1:0][3:0]       lane_count,
  input  logic [LANES-1:0][7:0][1:0]  lane_type,
  input  logic [LANES-1:0][7:0][5:0]  lane_start,
  input  logic [LANES-1:0][7:0][5:0]  lane_len,
  input  logic [LANES-1:0][7:0]       lane_more,
  input  logic [LANES-1:0][7:0]       lane_padding,
  input  logic [LANES-1:0][7:0]       lane_upper,
  input  logic [LANES-1:0][7:0]       lane_fixed_nh,
  input  logic [LANES-1:0][15:0]      lane_plen,
  input  logic [LANES-1:0][11:0]      lane_policy,

  output logic [LANES-1:0]            lane_release,

  output logic                        entry_valid,
  output logic                        entry_protocol,
  output logic [3:0]                  entry_reason,
  output logic [3:0]                  entry_count,
  output logic [7:0][1:0]             entry_type,
  output logic [7:0][5:0]             entry_start,
  output logic [7:0][5:0]             entry_len,
  output logic [7:0]                  entry_more,
  output logic [7:0]                  entry_padding,
  output logic [7:0]                  entry_upper,
  output logic [7:0]                  entry_fixed_nh,
  output logic [15:0]                 entry_plen,
  output logic [11:0]                 entry_policy,

  output logic                        table_busy
);

  // A packet leaves the queue no later than t0 + 14, and at most one packet
  // starts a cycle, so sixteen entries cover protocol-error traffic.
  localparam int DEPTH   = 16;
  localparam int DEPTH_W = 4;

  // -------------------------------------------------------------------------
  // Order queue
  // -------------------------------------------------------------------------

  logic [DEPTH-1:0][LANE_W-1:0] queue_lane;
  logic [DEPTH-1:0]             queue_pass;
  logic [DEPTH-1:0]             queue_settled;
  logic [DEPTH-1:0]             queue_cut;
  logic [DEPTH-1:0]             queue_aged;
  logic [DEPTH_W-1:0]           head;
  logic [DEPTH_W-1:0]           tail;
  logic [DEPTH_W:0]             occupancy;
  logic [DEPTH_W-1:0]           settle_slot;
  logic [LANE_W-1:0]            head_lane;
  logic                         head_ready;

  assign settle_slot = seq_push ? tail : tail - 1'b1;
  assign head_lane   = queue_lane[head];
  assign head_ready  = occupancy != '0 && queue_settled[head] && queue_aged[head] && (queue_pass[head] || lane_done[head_lane]);

  // Pass entry hold
  // An entry without a lane (early start, busy lane) is held PASS_HOLD
  // cycles, so its map is pushed as late as a lane packet's. Pushed at
  // once, a start in every cycle would overrun the egress map queue, which
  // keeps each map until t0 + 27.
  localparam int PASS_HOLD = 8;

  logic [PASS_HOLD-1:0]              hold_valid;
  logic [PASS_HOLD-1:0][DEPTH_W-1:0] hold_slot;

  always_ff @(posedge clk) begin
    hold_slot <= {hold_slot[PASS_HOLD-2:0], tail};
  end

  always_ff @(posedge clk) begin
    if (seq_push) begin
      queue_lane[tail] <= seq_lane;
      queue_pass[tail] <= seq_pass;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      head          <= '0;
      tail          <= '0;
      occupancy     <= '0;
      queue_settled <= '0;
      queue_cut     <= '0;
      queue_aged    <= '0;
      hold_valid    <= '0;
    end else begin
      hold_valid <= {hold_valid[PASS_HOLD-2:0], seq_push && seq_pass};
      if (seq_push) begin
        tail                   <= tail + 1'b1;
        queue_settled[tail]    <= seq_pass;
        queue_cut[tail]        <= 1'b0;
        queue_aged[tail]       <= !seq_pass;
      end
      if (hold_valid[PASS_HOLD-1]) begin
        queue_aged[hold_slot[PASS_HOLD-1]] <= 1'b1;
      end
      if (seq_settle) begin
        queue_settled[settle_slot] <= 1'b1;
        queue_cut[settle_slot]     <= seq_cut;
      end
      if (head_ready) begin
        head <= head + 1'b1;
      end
      occupancy <= occupancy + (DEPTH_W + 1)'(seq_push) - (DEPTH_W + 1)'(head_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst_n && seq_push) begin
      assert (occupancy != (DEPTH_W + 1)'(DEPTH) || head_ready)
        else $error("result table overflow");
    end
  end

  // -------------------------------------------------------------------------
  // Head entry
  // -------------------------------------------------------------------------

  // The lane is released in the cycle its result is copied into the entry
  // registers, so the order checker reads the copy. The copy is taken every
  // cycle and used only with entry_valid.
  always_comb begin
    lane_release            = '0;
    lane_release[head_lane] = head_ready && !queue_pass[head];
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= head_ready;
    end
  end

  always_ff @(posedge clk) begin
    entry_protocol <= queue_pass[head] || queue_cut[head];
    entry_reason   <= lane_reason[head_lane];
    entry_count    <= lane_count[head_lane];
    entry_type     <= lane_type[head_lane];
    entry_start    <= lane_start[head_lane];
    entry_len      <= lane_len[head_lane];
    entry_more     <= lane_more[head_lane];
    entry_padding  <= lane_padding[head_lane];
    entry_upper    <= lane_upper[head_lane];
    entry_fixed_nh <= lane_fixed_nh[head_lane];
    entry_plen     <= lane_plen[head_lane];
    entry_policy   <= lane_policy[head_lane];
  end

  assign table_busy = occupancy != '0 || entry_valid;

endmodule
