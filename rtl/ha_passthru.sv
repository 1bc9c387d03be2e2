// Vertical mesh link, one register stage each way
module ha_passthru (
  input  logic clk,
  input  logic [575:0] sb_in,
  input  logic [575:0] nb_in,
  output logic [575:0] sb_out,
  output logic [575:0] nb_out
);

  // No reset and no enable, so the link keeps running through both resets
  always_ff @(posedge clk) begin
    sb_out <= sb_in;
    nb_out <= nb_in;
  end

endmodule
