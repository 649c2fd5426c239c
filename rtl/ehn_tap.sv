// ---------------------------------------------------------------------------
// ehn_tap.sv    Test access port and test registers
// ---------------------------------------------------------------------------

module ehn_tap #(
  parameter logic [10:0] MANUFACTURER = 11'h000
) (
  input  logic       tck,
  input  logic       trst_n,
  input  logic       tms,
  input  logic       tdi,
  output logic       tdo,

  output logic       test_mode,
  output logic       mbist_start,
  input  logic       mbist_done,
  input  logic       mbist_running,
  input  logic [9:0] mbist_fail_macro
);

  // ---------------------------------------------------------------------------
  // Instructions and identification
  // ---------------------------------------------------------------------------

  localparam logic [3:0]  IR_IDCODE       = 4'b0001;
  localparam logic [3:0]  IR_MBIST_CTRL   = 4'b1000;
  localparam logic [3:0]  IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0]  IR_SCAN_CTRL    = 4'b1010;
  localparam logic [3:0]  IR_CAPTURE      = 4'b0001;

  localparam logic [31:0] IDCODE = {4'h1, 16'h4E48, MANUFACTURER, 1'b1};

  // ---------------------------------------------------------------------------
  // State machine
  // ---------------------------------------------------------------------------

  localparam logic [3:0] TEST_LOGIC_RESET = 4'hF;
  localparam logic [3:0] RUN_TEST_IDLE    = 4'hC;
  localparam logic [3:0] SELECT_DR        = 4'h7;
  localparam logic [3:0] CAPTURE_DR       = 4'h6;
  localparam logic [3:0] SHIFT_DR         = 4'h2;
  localparam logic [3:0] EXIT1_DR         = 4'h1;
  localparam logic [3:0] PAUSE_DR         = 4'h3;
  localparam logic [3:0] EXIT2_DR         = 4'h0;
  localparam logic [3:0] UPDATE_DR        = 4'h5;
  localparam logic [3:0] SELECT_IR        = 4'h4;
  localparam logic [3:0] CAPTURE_IR       = 4'hE;
  localparam logic [3:0] SHIFT_IR         = 4'hA;
  localparam logic [3:0] EXIT1_IR         = 4'h9;
  localparam logic [3:0] PAUSE_IR         = 4'hB;
  localparam logic [3:0] EXIT2_IR         = 4'h8;
  localparam logic [3:0] UPDATE_IR        = 4'hD;

  logic [3:0] state;
  logic [3:0] state_next;

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR        : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR        : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR         : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR         : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR        : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR         : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR        : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR        : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR         : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR         : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR        : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR         : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR        : SHIFT_IR;
      default:          state_next = tms ? SELECT_DR        : RUN_TEST_IDLE;
    endcase
  end

  // trst_n resets the port asynchronously. A synchronized reset would hold
  // the state machine for the first tck edges after release and lose them.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Core-domain status
  // ---------------------------------------------------------------------------

  // Done and the fail bits cross as one word. The held status takes a word
  // only when two successive synchronized samples agree, so a capture never
  // pairs the done of one run with the fail bits of another, even when the
  // core clears both at a run start or a core reset.
  logic [10:0] status_core;
  logic [10:0] status_sync;
  logic [10:0] status_last;
  logic [10:0] status_held;
  logic        done_view;
  logic        running_sync;
  logic [9:0]  fail_view;

  assign status_core = {mbist_fail_macro, mbist_done};

  for (genvar b = 0; b < 11; b++) begin : u_sync_status
    ehn_sync u_bit (
      .clk (tck),
      .d   (status_core[b]),
      .q   (status_sync[b])
    );
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      status_last <= 11'd0;
      status_held <= 11'd0;
    end else begin
      status_last <= status_sync;
      if (status_sync == status_last) begin
        status_held <= status_sync;
      end
    end
  end

  assign done_view = status_held[0];
  assign fail_view = done_view ? status_held[10:1] : 10'd0;

  ehn_sync u_sync_mbist_running (
    .clk (tck),
    .d   (mbist_running),
    .q   (running_sync)
  );

  // ---------------------------------------------------------------------------
  // Instruction register
  // ---------------------------------------------------------------------------

  logic [3:0] ir_shift;
  logic [3:0] ir;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= IR_CAPTURE;
    end else if (state == CAPTURE_IR) begin
      ir_shift <= IR_CAPTURE;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  // The update stage loads on the falling edge of tck, as IEEE 1149.1 asks,
  // so an update or reset takes effect while tck is stopped low after it.
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir <= IR_IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      ir <= IR_IDCODE;
    end else if (state == UPDATE_IR) begin
      ir <= ir_shift;
    end
  end

  // ---------------------------------------------------------------------------
  // Data registers
  // ---------------------------------------------------------------------------

  // One shift register serves every data register. Its length follows the
  // instruction, with tdi entering at the top bit of that length.
  logic [31:0] dr_shift;
  logic [31:0] dr_capture;
  logic [31:0] dr_shifted;

  always_comb begin
    case (ir)
      IR_IDCODE:       dr_capture = IDCODE;
      IR_MBIST_CTRL:   dr_capture = {31'd0, mbist_start};
      IR_MBIST_STATUS: dr_capture = {19'd0, fail_view, running_sync, |fail_view, done_view};
      IR_SCAN_CTRL:    dr_capture = {31'd0, test_mode};
      default:         dr_capture = 32'd0;
    endcase
  end

  always_comb begin
    case (ir)
      IR_IDCODE:       dr_shifted = {tdi, dr_shift[31:1]};
      IR_MBIST_STATUS: dr_shifted = {19'd0, tdi, dr_shift[12:1]};
      default:         dr_shifted = {31'd0, tdi};
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr_shift <= 32'd0;
    end else if (state == CAPTURE_DR) begin
      dr_shift <= dr_capture;
    end else if (state == SHIFT_DR) begin
      dr_shift <= dr_shifted;
    end
  end

  // Test-Logic-Reset clears the test registers as trst_n does
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      mbist_start <= 1'b0;
      test_mode   <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      mbist_start <= 1'b0;
      test_mode   <= 1'b0;
    end else if (state == UPDATE_DR) begin
      if (ir == IR_MBIST_CTRL) begin
        mbist_start <= dr_shift[0];
      end
      if (ir == IR_SCAN_CTRL) begin
        test_mode   <= dr_shift[0];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Test data out
  // ---------------------------------------------------------------------------

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= dr_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
