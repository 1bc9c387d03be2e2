# Scan ports (ps); scan_en is held by each mode's case analysis

# Every chain starts and ends on a mesh clock flop, and passes through the fabric clock's flops between
# two lockup latches, so all scan ports belong to the mesh clock. Like every other port budget, theirs
# count from the mean arrival of the mesh clock at the registers.
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set scan_outside [at_mean_arrival mesh_clk]

set_input_delay {*}$scan_outside -max $scan_port_delay $scan_inputs
set_input_delay {*}$scan_outside -min 0 $scan_inputs
set_output_delay {*}$scan_outside -max $scan_port_delay $scan_outputs
set_output_delay {*}$scan_outside -min 0 $scan_outputs
