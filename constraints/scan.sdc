# Scan ports (ps); scan_en is held by each mode's case analysis
set_input_delay -clock mesh_clk -max $scan_port_delay [get_ports {scan_in[*]}]
set_input_delay -clock mesh_clk -min 0 [get_ports {scan_in[*]}]
set_output_delay -clock mesh_clk -max $scan_port_delay [get_ports {scan_out[*]}]
set_output_delay -clock mesh_clk -min 0 [get_ports {scan_out[*]}]
