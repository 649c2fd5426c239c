// ---------------------------------------------------------------------------
// ehn_ram_64x64.sv    Delay-line macro wrapper with test input selection
// ---------------------------------------------------------------------------

module ehn_ram_64x64 (
  input  logic        clk,

  input  logic        wen,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        ren,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata,

  input  logic        bist_sel,
  input  logic        bist_wen,
  input  logic [5:0]  bist_waddr,
  input  logic [63:0] bist_wdata,
  input  logic [63:0] bist_wmask,
  input  logic        bist_ren,
  input  logic [5:0]  bist_raddr
);

  // Test input selection
  logic        macro_wen;
  logic [5:0]  macro_waddr;
  logic [63:0] macro_wdata;
  logic [63:0] macro_wmask;
  logic        macro_ren;
  logic [5:0]  macro_raddr;

  assign macro_wen   = bist_sel ? bist_wen   : wen;
  assign macro_waddr = bist_sel ? bist_waddr : waddr;
  assign macro_wdata = bist_sel ? bist_wdata : wdata;
  assign macro_wmask = bist_sel ? bist_wmask : '1;
  assign macro_ren   = bist_sel ? bist_ren   : ren;
  assign macro_raddr = bist_sel ? bist_raddr : raddr;

  // Macro
  fakeregfile_64x64 u_macro (
    .wclk      (clk),
    .wen_in    (macro_wen),
    .waddr_in  (macro_waddr),
    .wdata_in  (macro_wdata),
    .wmask_in  (macro_wmask),
    .rclk      (clk),
    .ren_in    (macro_ren),
    .raddr_in  (macro_raddr),
    .rdata_out (rdata)
  );

endmodule
