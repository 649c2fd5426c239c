// ---------------------------------------------------------------------------
// ehn_ring_node.sv    Register ring node, policy and snapshot registers
// ---------------------------------------------------------------------------

module ehn_ring_node (
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         core_rst_ring_n,

  input  logic         ring_in_valid,
  input  logic [47:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [47:0]  ring_out_data,

  output logic         policy_req,
  output logic [11:0]  policy_xfer,
  input  logic         policy_ack,
  input  logic         reload_req,

  output logic         snap_req,
  input  logic         snap_ack,
  input  logic [159:0] snap_counters,

  input  logic         core_ready,
  input  logic         mbist_running
);

  // ---------------------------------------------------------------------------
  // Frame fields and register map
  // ---------------------------------------------------------------------------

  localparam logic [1:0]  OP_READ        = 2'b00;
  localparam logic [1:0]  OP_WRITE       = 2'b01;
  localparam logic [1:0]  OP_READ_RESP   = 2'b10;
  localparam logic [1:0]  OP_WRITE_RESP  = 2'b11;

  localparam logic [1:0]  STATUS_OK      = 2'b00;
  localparam logic [1:0]  STATUS_ERROR   = 2'b01;

  // Register addresses, policy at 00 to 03
  localparam logic [7:0]  ADDR_STATUS    = 8'h08;
  localparam logic [7:0]  ADDR_CNT_FIRST = 8'h10;
  localparam logic [7:0]  ADDR_CNT_LAST  = 8'h14;
  localparam logic [7:0]  ADDR_SNAPSHOT  = 8'h1F;

  // Policy fields: [2:0] HBH, [5:3] DST, [8:6] RT, [11:9] FRAG
  localparam logic [3:0][2:0] POLICY_RESET = 12'b010_010_011_011;
  localparam logic [3:0][2:0] POLICY_MASK  = 12'b110_110_111_111;

  function automatic logic [47:0] response(input logic [1:0]  opcode,
                                           input logic [1:0]  status,
                                           input logic [7:0]  addr,
                                           input logic [31:0] data);
    return {opcode, status, 4'd0, addr, data};
  endfunction

  // ---------------------------------------------------------------------------
  // Core-domain levels
  // ---------------------------------------------------------------------------

  logic policy_ack_sync;
  logic reload_req_sync;
  logic snap_ack_sync;
  logic core_ready_sync;
  logic mbist_running_sync;

  ehn_sync u_sync_policy_ack (
    .clk (ring_clk),
    .d   (policy_ack),
    .q   (policy_ack_sync)
  );

  ehn_sync u_sync_reload_req (
    .clk (ring_clk),
    .d   (reload_req),
    .q   (reload_req_sync)
  );

  ehn_sync u_sync_snap_ack (
    .clk (ring_clk),
    .d   (snap_ack),
    .q   (snap_ack_sync)
  );

  ehn_sync u_sync_core_ready (
    .clk (ring_clk),
    .d   (core_ready),
    .q   (core_ready_sync)
  );

  ehn_sync u_sync_mbist_running (
    .clk (ring_clk),
    .d   (mbist_running),
    .q   (mbist_running_sync)
  );

  // ---------------------------------------------------------------------------
  // Frame decode
  // ---------------------------------------------------------------------------

  logic [1:0]  in_opcode;
  logic [3:0]  in_hop;
  logic [7:0]  in_addr;
  logic [31:0] in_data;

  assign in_opcode = ring_in_data[47:46];
  assign in_hop    = ring_in_data[43:40];
  assign in_addr   = ring_in_data[39:32];
  assign in_data   = ring_in_data[31:0];

  logic core_up;
  logic pend_busy;
  logic is_request;
  logic execute;
  logic exec_read;
  logic exec_write;
  logic addr_policy;
  logic addr_counter;
  logic policy_write;
  logic snap_write;
  logic delay_response;

  assign core_up        = core_rst_ring_n;
  assign is_request     = ~in_opcode[1];
  assign execute        = ring_in_valid & is_request & (in_hop == 4'd0) & ~pend_busy;
  assign exec_read      = execute & (in_opcode == OP_READ);
  assign exec_write     = execute & (in_opcode == OP_WRITE);
  assign addr_policy    = (in_addr[7:2] == 6'd0);
  assign addr_counter   = (in_addr >= ADDR_CNT_FIRST) & (in_addr <= ADDR_CNT_LAST);
  assign policy_write   = exec_write & addr_policy;
  assign snap_write     = exec_write & (in_addr == ADDR_SNAPSHOT);
  assign delay_response = (policy_write | snap_write) & core_up;

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  logic [3:0][2:0]  policy_q;
  logic [4:0][31:0] snapshot_q;
  logic             snap_copy;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      policy_q <= POLICY_RESET;
    end else if (policy_write) begin
      policy_q[in_addr[1:0]] <= in_data[2:0] & POLICY_MASK[in_addr[1:0]];
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      snapshot_q <= '0;
    end else if (snap_copy) begin
      snapshot_q <= snap_counters;
    end
  end

  // Read mux
  logic [31:0] read_data;
  logic        read_ok;

  always_comb begin
    read_data = 32'd0;
    read_ok   = 1'b1;
    if (addr_policy) begin
      read_data = {29'd0, policy_q[in_addr[1:0]]};
    end else if (in_addr == ADDR_STATUS) begin
      read_data = {30'd0, mbist_running_sync, core_ready_sync};
    end else if (addr_counter & core_up) begin
      read_data = snapshot_q[in_addr[2:0]];
    end else begin
      read_ok   = 1'b0;
    end
  end

  // Immediate write status
  logic [1:0]  write_status;
  logic [31:0] write_echo;

  always_comb begin
    write_status = STATUS_OK;
    write_echo   = in_data;
    if (addr_policy | (in_addr == ADDR_SNAPSHOT)) begin
      if (!core_up) begin
        write_status = STATUS_ERROR;
      end
    end else begin
      write_status = STATUS_ERROR;
      write_echo   = 32'd0;
    end
  end

  // ---------------------------------------------------------------------------
  // Policy transfer engine
  // ---------------------------------------------------------------------------

  // Writes, the end of a ring reset and core reload requests all start a
  // transfer here, so the core always ends with the latest register values.
  typedef enum logic [1:0] {
    XFER_IDLE,
    XFER_REQ,
    XFER_RELEASE
  } xfer_state_t;

  xfer_state_t xfer_state;
  logic        xfer_dirty;
  logic        write_wait;
  logic        write_covered;
  logic        xfer_start;
  logic        policy_done;

  assign xfer_start  = core_up & (xfer_state == XFER_IDLE) & (xfer_dirty | reload_req_sync) & ~policy_ack_sync;
  assign policy_done = (xfer_state == XFER_REQ) & policy_ack_sync & write_covered & core_up;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      xfer_state    <= XFER_IDLE;
      policy_req    <= 1'b0;
      xfer_dirty    <= 1'b1;
      write_wait    <= 1'b0;
      write_covered <= 1'b0;
    end else begin
      if (!core_up) begin
        xfer_state    <= XFER_IDLE;
        policy_req    <= 1'b0;
        write_wait    <= 1'b0;
        write_covered <= 1'b0;
      end else begin
        case (xfer_state)
          XFER_IDLE: begin
            if (xfer_start) begin
              xfer_state    <= XFER_REQ;
              policy_req    <= 1'b1;
              xfer_dirty    <= 1'b0;
              write_covered <= write_wait;
            end
          end
          XFER_REQ: begin
            if (policy_ack_sync) begin
              xfer_state    <= XFER_RELEASE;
              policy_req    <= 1'b0;
              write_wait    <= write_wait & ~write_covered;
              write_covered <= 1'b0;
            end
          end
          default: begin
            if (!policy_ack_sync) begin
              xfer_state <= XFER_IDLE;
            end
          end
        endcase
      end

      if (policy_write) begin
        xfer_dirty <= 1'b1;
        write_wait <= core_up;
      end
    end
  end

  // Transfer register, held while policy_req is high
  always_ff @(posedge ring_clk) begin
    if (xfer_start) begin
      policy_xfer <= policy_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Snapshot engine
  // ---------------------------------------------------------------------------

  typedef enum logic [1:0] {
    SNAP_IDLE,
    SNAP_REQ,
    SNAP_RELEASE
  } snap_state_t;

  snap_state_t snap_state;
  logic        snap_wait;

  assign snap_copy = (snap_state == SNAP_REQ) & snap_ack_sync & core_up;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      snap_state <= SNAP_IDLE;
      snap_req   <= 1'b0;
      snap_wait  <= 1'b0;
    end else if (!core_up) begin
      snap_state <= SNAP_IDLE;
      snap_req   <= 1'b0;
      snap_wait  <= 1'b0;
    end else begin
      case (snap_state)
        SNAP_IDLE: begin
          if (snap_wait & ~snap_ack_sync) begin
            snap_state <= SNAP_REQ;
            snap_req   <= 1'b1;
            snap_wait  <= 1'b0;
          end
        end
        SNAP_REQ: begin
          if (snap_ack_sync) begin
            snap_state <= SNAP_RELEASE;
            snap_req   <= 1'b0;
          end
        end
        default: begin
          if (!snap_ack_sync) begin
            snap_state <= SNAP_IDLE;
          end
        end
      endcase

      if (snap_write) begin
        snap_wait <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Delayed response
  // ---------------------------------------------------------------------------

  logic        pend_ready;
  logic [1:0]  pend_status;
  logic [7:0]  pend_addr;
  logic [31:0] pend_data;
  logic        pend_send;

  assign pend_send = pend_ready & ~ring_in_valid;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      pend_busy   <= 1'b0;
      pend_ready  <= 1'b0;
      pend_status <= STATUS_OK;
    end else begin
      if (delay_response) begin
        pend_busy   <= 1'b1;
        pend_ready  <= 1'b0;
        pend_status <= STATUS_OK;
      end else if (pend_busy & ~pend_ready) begin
        if (!core_up) begin
          pend_ready  <= 1'b1;
          pend_status <= STATUS_ERROR;
        end else if (policy_done | snap_copy) begin
          pend_ready  <= 1'b1;
          pend_status <= STATUS_OK;
        end
      end else if (pend_send) begin
        pend_busy   <= 1'b0;
        pend_ready  <= 1'b0;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (delay_response) begin
      pend_addr <= in_addr;
      pend_data <= in_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------

  logic        out_valid_next;
  logic [47:0] out_data_next;

  always_comb begin
    out_valid_next = 1'b0;
    out_data_next  = 48'd0;
    if (ring_in_valid) begin
      out_valid_next = 1'b1;
      if (!is_request) begin
        out_data_next = ring_in_data;
      end else if (in_hop != 4'd0) begin
        out_data_next = {ring_in_data[47:44], in_hop - 4'd1, ring_in_data[39:0]};
      end else if (pend_busy) begin
        out_data_next = ring_in_data;
      end else if (exec_read) begin
        out_data_next = response(OP_READ_RESP, read_ok ? STATUS_OK : STATUS_ERROR, in_addr, read_data);
      end else if (delay_response) begin
        out_valid_next = 1'b0;
      end else begin
        out_data_next = response(OP_WRITE_RESP, write_status, in_addr, write_echo);
      end
    end else if (pend_send) begin
      out_valid_next = 1'b1;
      out_data_next  = response(OP_WRITE_RESP, pend_status, pend_addr, pend_data);
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= out_valid_next;
    end
  end

  always_ff @(posedge ring_clk) begin
    ring_out_data <= ring_rst_n ? out_data_next : 48'd0;
  end

endmodule
