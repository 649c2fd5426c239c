// ---------------------------------------------------------------------------
// ehn_delay_line.sv    Beat delay line and egress control pipe
// ---------------------------------------------------------------------------

module ehn_delay_line #(
  parameter  int WINDOW_BYTES = 256,
  localparam int MACROS       = 10
) (
  input  logic                     clk,
  input  logic                     core_rst_n,

  input  logic                     dl_wen,
  input  logic [511:0]             dl_wdata,
  input  logic [63:0]              dl_wkeep,
  input  logic [63:0]              dl_wuser,

  input  logic                     ctl_valid,
  input  logic                     ctl_first,
  input  logic                     ctl_last,
  input  logic [6:0]               ctl_keep_bytes,
  input  logic                     ctl_proto_err,

  input  logic                     sideband_ren,

  output logic                     read_start,
  output logic                     read_valid,
  output logic                     read_first,
  output logic                     read_last,
  output logic [6:0]               read_keep_bytes,
  output logic                     read_proto_err,
  output logic                     read_busy,
  output logic [MACROS-1:0][63:0]  rdata,

  input  logic [MACROS-1:0]        bist_sel,
  input  logic [MACROS-1:0]        bist_wen,
  input  logic [MACROS-1:0][5:0]   bist_waddr,
  input  logic [MACROS-1:0][63:0]  bist_wdata,
  input  logic [MACROS-1:0][63:0]  bist_wmask,
  input  logic [MACROS-1:0]        bist_ren,
  input  logic [MACROS-1:0][5:0]   bist_raddr
);

  // ---------------------------------------------------------------------------
  // Pipeline positions
  // ---------------------------------------------------------------------------

  // Cycles are counted from the beat at the input pins. The history depth sets
  // where the data macros are read so that the output leaves at LATENCY.
  localparam int HEAD_BEATS    = ehn_pkg::head_beats(WINDOW_BYTES);
  localparam int MAX_OFFSET    = ehn_pkg::max_offset(WINDOW_BYTES);
  localparam int HIST_DEPTH    = (2 * HEAD_BEATS > 2 * MAX_OFFSET + 2) ? 2 * HEAD_BEATS
                                                                       : 2 * MAX_OFFSET + 2;
  localparam int WRITE_CYCLE   = 1;
  localparam int CONTROL_CYCLE = 4;
  localparam int READ_CYCLE    = ehn_pkg::LATENCY - 4 - HIST_DEPTH;
  localparam int SIDE_CYCLE    = ehn_pkg::LATENCY - 2;
  localparam int READ_AGE      = READ_CYCLE - WRITE_CYCLE;
  localparam int SIDE_AGE      = SIDE_CYCLE - WRITE_CYCLE;
  localparam int STAGES        = READ_CYCLE + 1 - CONTROL_CYCLE;
  localparam int READ_STAGE    = STAGES - 2;

  // ---------------------------------------------------------------------------
  // Addresses
  // ---------------------------------------------------------------------------

  logic [5:0] write_pointer;
  logic [5:0] read_address;
  logic [5:0] side_address;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      write_pointer <= '0;
    end else begin
      write_pointer <= write_pointer + 6'd1;
    end
  end

  // Both read addresses trail the write pointer by a fixed age, so every
  // entry is read exactly once and never on the edge that writes it.
  always_ff @(posedge clk) begin
    read_address <= write_pointer - 6'(READ_AGE - 1);
    side_address <= write_pointer - 6'(SIDE_AGE - 1);
  end

  // ---------------------------------------------------------------------------
  // Control pipe
  // ---------------------------------------------------------------------------

  logic [STAGES-1:0]      valid_pipe;
  logic [STAGES-1:0]      first_pipe;
  logic [STAGES-1:0]      last_pipe;
  logic [STAGES-1:0]      proto_err_pipe;
  logic [STAGES-1:0][6:0] keep_pipe;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[STAGES-2:0], ctl_valid};
    end
  end

  always_ff @(posedge clk) begin
    first_pipe     <= {first_pipe[STAGES-2:0], ctl_first};
    last_pipe      <= {last_pipe[STAGES-2:0], ctl_last};
    proto_err_pipe <= {proto_err_pipe[STAGES-2:0], ctl_proto_err};
    keep_pipe      <= {keep_pipe[STAGES-2:0], ctl_keep_bytes};
  end

  assign read_start      = valid_pipe[READ_STAGE] & first_pipe[READ_STAGE];
  assign read_valid      = valid_pipe[STAGES-1];
  assign read_first      = first_pipe[STAGES-1];
  assign read_last       = last_pipe[STAGES-1];
  assign read_keep_bytes = keep_pipe[STAGES-1];
  assign read_proto_err  = proto_err_pipe[STAGES-1];
  assign read_busy       = |valid_pipe;

  // ---------------------------------------------------------------------------
  // Macros
  // ---------------------------------------------------------------------------

  // Macros 0 to 7 hold the tdata words and are read for the rotator. Macros 8
  // and 9 hold tkeep and tuser and are read late, straight into the output
  // register, so that neither travels through the history.
  for (genvar macro = 0; macro < MACROS; macro++) begin : g_macro
    logic [63:0] write_data;
    logic        read_enable;
    logic [5:0]  read_index;

    if (macro < 8) begin : g_data
      assign write_data  = dl_wdata[64*macro +: 64];
      assign read_enable = valid_pipe[READ_STAGE];
      assign read_index  = read_address;
    end else if (macro == 8) begin : g_keep
      assign write_data  = dl_wkeep;
      assign read_enable = sideband_ren;
      assign read_index  = side_address;
    end else begin : g_user
      assign write_data  = dl_wuser;
      assign read_enable = sideband_ren;
      assign read_index  = side_address;
    end

    ehn_ram_64x64 u_ram (
      .clk        (clk),
      .wen        (dl_wen),
      .waddr      (write_pointer),
      .wdata      (write_data),
      .ren        (read_enable),
      .raddr      (read_index),
      .rdata      (rdata[macro]),
      .bist_sel   (bist_sel[macro]),
      .bist_wen   (bist_wen[macro]),
      .bist_waddr (bist_waddr[macro]),
      .bist_wdata (bist_wdata[macro]),
      .bist_wmask (bist_wmask[macro]),
      .bist_ren   (bist_ren[macro]),
      .bist_raddr (bist_raddr[macro])
    );
  end

endmodule
