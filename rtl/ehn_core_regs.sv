// ---------------------------------------------------------------------------
// ehn_core_regs.sv    Core policy copy, counters and snapshot
// ---------------------------------------------------------------------------

module ehn_core_regs (
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         ring_rst_core_n,

  input  logic         policy_req,
  input  logic [11:0]  policy_xfer,
  output logic         policy_ack,
  output logic         reload_req,

  input  logic         snap_req,
  output logic         snap_ack,
  output logic [159:0] snap_counters,

  input  logic         cnt_inc_packets,
  input  logic         cnt_inc_modified,
  input  logic         cnt_inc_passed,
  input  logic [3:0]   cnt_inc_removed,
  input  logic         cnt_inc_proto_err,

  input  logic         mbist_active,
  output logic [11:0]  policy,
  output logic         core_ready,
  output logic         ingress_enable
);

  localparam logic [11:0] POLICY_RESET = 12'b010_010_011_011;

  // ---------------------------------------------------------------------------
  // Ring-domain levels
  // ---------------------------------------------------------------------------

  logic policy_req_sync;
  logic snap_req_sync;

  ehn_sync u_sync_policy_req (
    .clk (clk),
    .d   (policy_req),
    .q   (policy_req_sync)
  );

  ehn_sync u_sync_snap_req (
    .clk (clk),
    .d   (snap_req),
    .q   (snap_req_sync)
  );

  // Either reset clears both handshakes. After the clear each request must be
  // seen low once before it is taken, so a request still in the synchronizer
  // from before the reset is never acknowledged.
  logic handshake_clear;

  assign handshake_clear = ~core_rst_n | ~ring_rst_core_n;

  // ---------------------------------------------------------------------------
  // Policy copy
  // ---------------------------------------------------------------------------

  logic policy_armed;
  logic policy_loaded;
  logic policy_take;

  assign policy_take = policy_armed & ~policy_ack & policy_req_sync;

  always_ff @(posedge clk) begin
    if (handshake_clear) begin
      policy_armed <= 1'b0;
      policy_ack   <= 1'b0;
    end else if (!policy_armed) begin
      policy_armed <= ~policy_req_sync;
    end else if (policy_take) begin
      policy_ack   <= 1'b1;
    end else if (policy_ack & ~policy_req_sync) begin
      policy_ack   <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      policy        <= POLICY_RESET;
      policy_loaded <= 1'b0;
      reload_req    <= 1'b1;
    end else if (policy_take) begin
      policy        <= policy_xfer;
      policy_loaded <= 1'b1;
      reload_req    <= 1'b0;
    end
  end

  // The ring synchronizes core_ready, so it comes straight from a flop
  assign core_ready     = policy_loaded;
  assign ingress_enable = core_rst_n & policy_loaded & ~mbist_active;

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------

  logic        inc_packets;
  logic        inc_modified;
  logic        inc_passed;
  logic [3:0]  inc_removed;
  logic        inc_proto_err;
  logic [31:0] cnt_packets;
  logic [31:0] cnt_modified;
  logic [31:0] cnt_passed;
  logic [31:0] cnt_removed;
  logic [31:0] cnt_proto_err;
  logic [31:0] sum_packets;
  logic [31:0] sum_modified;
  logic [31:0] sum_passed;
  logic [31:0] sum_removed;
  logic [31:0] sum_proto_err;

  // The increments are registered here to keep the pipeline's control logic
  // out of the adders. The snapshot copies the sums, which include the
  // registered increments, so it still holds every increment raised before
  // the cycle of the copy.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      inc_packets   <= 1'b0;
      inc_modified  <= 1'b0;
      inc_passed    <= 1'b0;
      inc_removed   <= 4'd0;
      inc_proto_err <= 1'b0;
    end else begin
      inc_packets   <= cnt_inc_packets;
      inc_modified  <= cnt_inc_modified;
      inc_passed    <= cnt_inc_passed;
      inc_removed   <= cnt_inc_removed;
      inc_proto_err <= cnt_inc_proto_err;
    end
  end

  assign sum_packets   = cnt_packets   + {31'd0, inc_packets};
  assign sum_modified  = cnt_modified  + {31'd0, inc_modified};
  assign sum_passed    = cnt_passed    + {31'd0, inc_passed};
  assign sum_removed   = cnt_removed   + {28'd0, inc_removed};
  assign sum_proto_err = cnt_proto_err + {31'd0, inc_proto_err};

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      cnt_packets   <= 32'd0;
      cnt_modified  <= 32'd0;
      cnt_passed    <= 32'd0;
      cnt_removed   <= 32'd0;
      cnt_proto_err <= 32'd0;
    end else begin
      cnt_packets   <= sum_packets;
      cnt_modified  <= sum_modified;
      cnt_passed    <= sum_passed;
      cnt_removed   <= sum_removed;
      cnt_proto_err <= sum_proto_err;
    end
  end

  // ---------------------------------------------------------------------------
  // Snapshot
  // ---------------------------------------------------------------------------

  logic snap_armed;
  logic snap_take;

  assign snap_take = snap_armed & ~snap_ack & snap_req_sync;

  always_ff @(posedge clk) begin
    if (handshake_clear) begin
      snap_armed <= 1'b0;
      snap_ack   <= 1'b0;
    end else if (!snap_armed) begin
      snap_armed <= ~snap_req_sync;
    end else if (snap_take) begin
      snap_ack   <= 1'b1;
    end else if (snap_ack & ~snap_req_sync) begin
      snap_ack   <= 1'b0;
    end
  end

  // Held while snap_ack is high, read by the ring under a maximum delay
  always_ff @(posedge clk) begin
    if (snap_take) begin
      snap_counters <= {sum_proto_err, sum_removed, sum_passed, sum_modified, sum_packets};
    end
  end

endmodule
