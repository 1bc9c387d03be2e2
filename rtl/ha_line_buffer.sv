// Line buffer: one 512-bit row per tracker entry in eight 64x64 register files, written by byte mask.
// Writes pass through one register stage so that the macro inputs come straight from flops; the
// tracker has already formed the byte mask, which leaves out bytes that snoop data wrote before.
module ha_line_buffer (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic write_valid,
  input  logic [5:0] write_row,
  input  logic [511:0] write_data,
  input  logic [63:0] write_mask,

  input  logic read_valid,
  input  logic [5:0] read_row,
  output logic [511:0] read_data,

  input  logic bist_sel,
  input  logic bist_we,
  input  logic [5:0] bist_waddr,
  input  logic [63:0] bist_wdata,
  input  logic [63:0] bist_wmask,
  input  logic bist_re,
  input  logic [5:0] bist_raddr,
  output logic [7:0][63:0] bist_rdata
);

  // Write stage
  logic stage_valid;
  logic [5:0] stage_row;
  logic [511:0] stage_data;
  logic [63:0] stage_mask;
  logic stage_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= write_valid;
    end
  end

  ha_clock_gate u_stage_gate (
    .clk(clk),
    .enable(write_valid),
    .test_enable(scan_en),
    .gated_clk(stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_row <= write_row;
    stage_data <= write_data;
    stage_mask <= write_mask;
  end

  // Macros, slice k holding bytes 8k to 8k+7
  for (genvar slice = 0; slice < 8; slice++) begin : g_slice
    logic [63:0] bit_mask;
    logic slice_write;

    for (genvar byte_index = 0; byte_index < 8; byte_index++) begin : g_byte
      assign bit_mask[8*byte_index +: 8] = {8{stage_mask[8*slice+byte_index]}};
    end

    assign slice_write = stage_valid && (|stage_mask[8*slice +: 8]);

    ha_rf_64x64 u_rf (
      .clk(clk),
      .we(slice_write),
      .waddr(stage_row),
      .wdata(stage_data[64*slice +: 64]),
      .wmask(bit_mask),
      .re(read_valid),
      .raddr(read_row),
      .rdata(bist_rdata[slice]),
      .bist_sel(bist_sel),
      .bist_we(bist_we),
      .bist_waddr(bist_waddr),
      .bist_wdata(bist_wdata),
      .bist_wmask(bist_wmask),
      .bist_re(bist_re),
      .bist_raddr(bist_raddr)
    );

    assign read_data[64*slice +: 64] = bist_rdata[slice];
  end

endmodule
