// 64x64 two-port register file with a bit write mask and its BIST input mux. Both ports run on one
// clock. Read data goes out unbuffered.
module ha_rf_64x64 (
  input  logic clk,
  input  logic we,
  input  logic [5:0] waddr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,
  input  logic re,
  input  logic [5:0] raddr,
  output logic [63:0] rdata,
  input  logic bist_sel,
  input  logic bist_we,
  input  logic [5:0] bist_waddr,
  input  logic [63:0] bist_wdata,
  input  logic [63:0] bist_wmask,
  input  logic bist_re,
  input  logic [5:0] bist_raddr
);

  logic macro_we;
  logic [5:0] macro_waddr;
  logic [63:0] macro_wdata;
  logic [63:0] macro_wmask;
  logic macro_re;
  logic [5:0] macro_raddr;

  // BIST mux
  assign macro_we = bist_sel ? bist_we : we;
  assign macro_waddr = bist_sel ? bist_waddr : waddr;
  assign macro_wdata = bist_sel ? bist_wdata : wdata;
  assign macro_wmask = bist_sel ? bist_wmask : wmask;
  assign macro_re = bist_sel ? bist_re : re;
  assign macro_raddr = bist_sel ? bist_raddr : raddr;

  fakeregfile_64x64 u_macro (
    .wclk(clk),
    .wen_in(macro_we),
    .waddr_in(macro_waddr),
    .wdata_in(macro_wdata),
    .wmask_in(macro_wmask),
    .rclk(clk),
    .ren_in(macro_re),
    .raddr_in(macro_raddr),
    .rdata_out(rdata)
  );

endmodule
