// 256x128 single-port SRAM with its BIST input mux. Read data goes out unbuffered, to the functional
// register and the BIST comparator side by side.
module ha_sram_256x128 (
  input  logic clk,
  input  logic ce,
  input  logic we,
  input  logic [7:0] addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata,
  input  logic bist_sel,
  input  logic bist_ce,
  input  logic bist_we,
  input  logic [7:0] bist_addr,
  input  logic [127:0] bist_wdata
);

  logic macro_ce;
  logic macro_we;
  logic [7:0] macro_addr;
  logic [127:0] macro_wdata;

  // BIST mux, the only test logic on the macro inputs
  assign macro_ce = bist_sel ? bist_ce : ce;
  assign macro_we = bist_sel ? bist_we : we;
  assign macro_addr = bist_sel ? bist_addr : addr;
  assign macro_wdata = bist_sel ? bist_wdata : wdata;

  fakeram_256x128 u_macro (
    .clk(clk),
    .ce_in(macro_ce),
    .we_in(macro_we),
    .addr_in(macro_addr),
    .wd_in(macro_wdata),
    .rd_out(rdata)
  );

endmodule
