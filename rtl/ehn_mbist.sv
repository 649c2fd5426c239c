// ---------------------------------------------------------------------------
// ehn_mbist.sv    March C- and write-mask self-test of the delay line
// ---------------------------------------------------------------------------

module ehn_mbist #(
  parameter int MACROS       = 10,
  parameter int READ_LATENCY = 1,
  parameter int DRAIN_CYCLES = 8
) (
  input  logic                    clk,
  input  logic                    core_rst_n,

  input  logic                    start,
  input  logic                    parse_busy,
  input  logic                    egress_busy,

  output logic                    mbist_active,
  output logic                    bist_sel,
  output logic                    bist_wen,
  output logic [5:0]              bist_waddr,
  output logic [63:0]             bist_wdata,
  output logic [63:0]             bist_wmask,
  output logic                    bist_ren,
  output logic [5:0]              bist_raddr,
  input  logic [MACROS-1:0][63:0] rdata,

  output logic                    done,
  output logic [MACROS-1:0]       fail_macro
);

  // ---------------------------------------------------------------------------
  // Start request
  // ---------------------------------------------------------------------------

  // The request is a level from the TAP. After a core reset it must be seen
  // low before a high level starts a run, so a level left high from before the
  // reset never starts one.
  logic start_sync;
  logic armed;
  logic trigger;

  ehn_sync u_sync_start (
    .clk (clk),
    .d   (start),
    .q   (start_sync)
  );

  typedef enum logic [1:0] {
    BIST_IDLE,
    BIST_DRAIN,
    BIST_RUN,
    BIST_FLUSH
  } bist_state_t;

  bist_state_t state;

  assign trigger = armed & start_sync & (state == BIST_IDLE);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      armed <= 1'b0;
    end else if (!start_sync) begin
      armed <= 1'b1;
    end else if (trigger) begin
      armed <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Element table
  // ---------------------------------------------------------------------------

  // Patterns are a two-bit code repeated over the word: 00 zeros, 11 ones,
  // 01 0x5555..., 10 0xAAAA...
  localparam logic [1:0] PAT_ZERO = 2'b00;
  localparam logic [1:0] PAT_ONES = 2'b11;
  localparam logic [1:0] PAT_5555 = 2'b01;
  localparam logic [1:0] PAT_AAAA = 2'b10;

  localparam logic [2:0] LAST_MARCH_ELEMENT = 3'd5;
  localparam logic [2:0] MASK_ELEMENT       = 3'd6;

  function automatic logic [63:0] expand(input logic [1:0] code);
    return {32{code}};
  endfunction

  function automatic logic [2:0] element_last_op(input logic [2:0] element);
    case (element)
      3'd0:    return 3'd0;
      3'd5:    return 3'd0;
      3'd6:    return 3'd7;
      default: return 3'd1;
    endcase
  endfunction

  function automatic logic element_down(input logic [2:0] element);
    return (element == 3'd3) | (element == 3'd4);
  endfunction

  // March C-: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
  function automatic logic march_read(input logic [2:0] element, input logic [2:0] op);
    return (element != 3'd0) & (op == 3'd0);
  endfunction

  function automatic logic march_inverse(input logic [2:0] element, input logic second);
    case (element)
      3'd1:    return second;
      3'd2:    return ~second;
      3'd3:    return second;
      3'd4:    return ~second;
      default: return 1'b0;
    endcase
  endfunction

  // Write-mask element, eight operations on each address:
  // w0, w1 mask 5, w0 mask A, r 5, w1 mask A, w0 mask 5, w1 mask A, r A.
  // Each mask half both passes and blocks a write of 0 and of 1.
  function automatic logic mask_read(input logic [2:0] op);
    return (op == 3'd3) | (op == 3'd7);
  endfunction

  function automatic logic [1:0] mask_value(input logic [2:0] op);
    case (op)
      3'd0:    return PAT_ZERO;
      3'd1:    return PAT_ONES;
      3'd2:    return PAT_ZERO;
      3'd3:    return PAT_5555;
      3'd4:    return PAT_ONES;
      3'd5:    return PAT_ZERO;
      3'd6:    return PAT_ONES;
      default: return PAT_AAAA;
    endcase
  endfunction

  function automatic logic [1:0] mask_mask(input logic [2:0] op);
    case (op)
      3'd1:    return PAT_5555;
      3'd2:    return PAT_AAAA;
      3'd4:    return PAT_AAAA;
      3'd5:    return PAT_5555;
      3'd6:    return PAT_AAAA;
      default: return PAT_ONES;
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------

  logic [2:0] element;
  logic       checkerboard;
  logic [5:0] addr;
  logic [2:0] op;
  logic [3:0] drain_count;
  logic [2:0] flush_count;
  logic       pipeline_busy;

  logic       last_op;
  logic       last_addr;
  logic       op_before_last;
  logic       element_end;
  logic       run_end;
  logic [2:0] next_element;
  logic       next_checkerboard;

  // The busy levels come from across the core, so they are registered before
  // they reach the drain count.
  always_ff @(posedge clk) begin
    pipeline_busy <= parse_busy | egress_busy;
  end

  // last_op and last_addr are flops, set from the state the sequence moves
  // to, so the next-state logic does not wait on the compares.
  assign op_before_last = (op == element_last_op(element) - 3'd1);
  assign element_end    = last_op & last_addr;
  assign run_end        = element_end & (element == MASK_ELEMENT);

  always_comb begin
    next_element      = element + 3'd1;
    next_checkerboard = checkerboard;
    if ((element == LAST_MARCH_ELEMENT) & ~checkerboard) begin
      next_element      = 3'd0;
      next_checkerboard = 1'b1;
    end
  end

  // Sequence state
  // The address and operation stay at the start of the run outside the run
  // state, so the drain decision does not reach them.
  always_ff @(posedge clk) begin
    if (!core_rst_n || state != BIST_RUN) begin
      element      <= 3'd0;
      checkerboard <= 1'b0;
      addr         <= 6'd0;
      op           <= 3'd0;
      last_op      <= 1'b1;
      last_addr    <= 1'b0;
    end else if (!last_op) begin
      op        <= op + 3'd1;
      last_op   <= op_before_last;
    end else if (last_addr) begin
      element      <= next_element;
      checkerboard <= next_checkerboard;
      addr         <= element_down(next_element) ? 6'd63 : 6'd0;
      op           <= 3'd0;
      last_op      <= element_last_op(next_element) == 3'd0;
      last_addr    <= 1'b0;
    end else begin
      addr      <= element_down(element) ? addr - 6'd1 : addr + 6'd1;
      op        <= 3'd0;
      last_op   <= element_last_op(element) == 3'd0;
      last_addr <= element_down(element) ? (addr == 6'd1) : (addr == 6'd62);
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      state        <= BIST_IDLE;
      mbist_active <= 1'b0;
      bist_sel     <= 1'b0;
      done         <= 1'b0;
      drain_count  <= 4'd0;
      flush_count  <= 3'd0;
    end else begin
      case (state)
        BIST_IDLE: begin
          if (trigger) begin
            state        <= BIST_DRAIN;
            mbist_active <= 1'b1;
            done         <= 1'b0;
            drain_count  <= 4'd0;
          end
        end

        // The ingress closes at the next packet start, so the pipeline must
        // stay empty for several cycles before the macros are taken over.
        BIST_DRAIN: begin
          if (pipeline_busy) begin
            drain_count <= 4'd0;
          end else if (drain_count == 4'(DRAIN_CYCLES - 1)) begin
            state    <= BIST_RUN;
            bist_sel <= 1'b1;
          end else begin
            drain_count <= drain_count + 4'd1;
          end
        end

        BIST_RUN: begin
          if (run_end) begin
            state       <= BIST_FLUSH;
            flush_count <= 3'd0;
          end
        end

        default: begin
          if (flush_count == 3'(READ_LATENCY + 2)) begin
            state        <= BIST_IDLE;
            mbist_active <= 1'b0;
            bist_sel     <= 1'b0;
            done         <= 1'b1;
          end else begin
            flush_count <= flush_count + 3'd1;
          end
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Operation decode
  // ---------------------------------------------------------------------------

  logic       op_read;
  logic [1:0] op_value;
  logic [1:0] op_mask;
  logic [1:0] background;

  assign background = checkerboard ? (addr[0] ? PAT_AAAA : PAT_5555) : PAT_ZERO;

  always_comb begin
    if (element == MASK_ELEMENT) begin
      op_read  = mask_read(op);
      op_value = mask_value(op);
      op_mask  = mask_mask(op);
    end else begin
      op_read  = march_read(element, op);
      op_value = background ^ {2{march_inverse(element, op[0])}};
      op_mask  = PAT_ONES;
    end
  end

  // ---------------------------------------------------------------------------
  // Macro ports
  // ---------------------------------------------------------------------------

  logic issue;

  assign issue = (state == BIST_RUN);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
    end else begin
      bist_wen <= issue & ~op_read;
      bist_ren <= issue & op_read;
    end
  end

  always_ff @(posedge clk) begin
    bist_waddr <= addr;
    bist_raddr <= addr;
    bist_wdata <= expand(op_value);
    bist_wmask <= expand(op_mask);
  end

  // ---------------------------------------------------------------------------
  // Compare
  // ---------------------------------------------------------------------------

  // Expected data travels beside the read until the macro's read data is valid
  logic [READ_LATENCY:0]      expect_valid;
  logic [READ_LATENCY:0][1:0] expect_code;
  logic [MACROS-1:0]          mismatch;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      expect_valid <= '0;
    end else begin
      expect_valid <= {expect_valid[READ_LATENCY-1:0], issue & op_read};
    end
  end

  always_ff @(posedge clk) begin
    expect_code <= {expect_code[READ_LATENCY-1:0], op_value};
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      mismatch <= '0;
    end else begin
      for (int m = 0; m < MACROS; m++) begin
        mismatch[m] <= expect_valid[READ_LATENCY] & (|(rdata[m] ^ expand(expect_code[READ_LATENCY])));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      fail_macro <= '0;
    end else if (trigger) begin
      fail_macro <= '0;
    end else begin
      fail_macro <= fail_macro | mismatch;
    end
  end

endmodule
