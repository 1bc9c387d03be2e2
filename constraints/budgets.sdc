# Port budgets (ps), counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# Mesh stop, 360 ps each way
set mesh_outside [at_mean_arrival mesh_clk]
set_input_delay {*}$mesh_outside -max 360 $mesh_stop_inputs
set_input_delay {*}$mesh_outside -min 0 $mesh_stop_inputs
set_output_delay {*}$mesh_outside -max 360 $mesh_stop_outputs
set_output_delay {*}$mesh_outside -min 0 $mesh_stop_outputs

# Vertical link, 500 ps each way
set_input_delay {*}$mesh_outside -max 500 $link_inputs
set_input_delay {*}$mesh_outside -min 0 $link_inputs
set_output_delay {*}$mesh_outside -max 500 $link_outputs
set_output_delay {*}$mesh_outside -min 0 $link_outputs

# AHB-Lite, 1.8 ns each way; HRESETn is released in step with fab_clk
set fab_outside [at_mean_arrival fab_clk]
set_input_delay {*}$fab_outside -max 1800 [concat $ahb_inputs [get_ports fab_rst_n]]
set_input_delay {*}$fab_outside -min 0 [concat $ahb_inputs [get_ports fab_rst_n]]
set_output_delay {*}$fab_outside -max 1800 $ahb_outputs
set_output_delay {*}$fab_outside -min 0 $ahb_outputs
