// Behavioural model of fakeregfile_64x64 with the LEF's pin names: one write port with a bit mask and
// one read port. A read of the row being written returns the old row.
module fakeregfile_64x64 (
  input  logic wclk,
  input  logic wen_in,
  input  logic [5:0] waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic rclk,
  input  logic ren_in,
  input  logic [5:0] raddr_in,
  output logic [63:0] rdata_out
);
  import ha_macro_hooks_pkg::*;

  logic [63:0] mem [64];
  string own_path;

  initial begin
    own_path = $sformatf("%m");
  end

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= 64'(read_value(own_path, int'(raddr_in), {64'b0, mem[raddr_in]}));
    end
  end
endmodule
