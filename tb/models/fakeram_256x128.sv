// Behavioural model of fakeram_256x128 with the LEF's pin names: one port, read or write per cycle.
// Read data holds until the next read. A write leaves rd_out unchanged.
module fakeram_256x128 (
  input  logic clk,
  input  logic ce_in,
  input  logic we_in,
  input  logic [7:0] addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);
  import ha_macro_hooks_pkg::*;

  logic [127:0] mem [256];
  string own_path;

  initial begin
    own_path = $sformatf("%m");
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < FAULT_SLOTS; s++) begin
      if (flip_pending[s] && faults[s].active && path_matches(own_path, faults[s].path) && faults[s].addr >= 0) begin
        mem[faults[s].addr[7:0]] <= mem[faults[s].addr[7:0]] ^ faults[s].flip;
        flip_pending[s] <= 1'b0;
      end
    end
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
    end
    if (ce_in && !we_in) begin
      rd_out <= read_value(own_path, int'(addr_in), mem[addr_in]);
    end
  end
endmodule
