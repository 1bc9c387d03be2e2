# Scan ports by clock (ps); scan_en is held by each mode's case analysis

# The stitch gives each clock domain chains of its own, the smaller domain first, so chain 0 is the
# fabric clock's and chains 1 to 23 are the mesh clock's.
set fab_scan_in [get_ports {scan_in[0]}]
set fab_scan_out [get_ports {scan_out[0]}]
set mesh_scan_in {}
set mesh_scan_out {}
for {set chain 1} {$chain < 24} {incr chain} {
  lappend mesh_scan_in "scan_in\[$chain\]"
  lappend mesh_scan_out "scan_out\[$chain\]"
}
set mesh_scan_in [get_ports $mesh_scan_in]
set mesh_scan_out [get_ports $mesh_scan_out]

# Mesh clock chains
set_input_delay -clock mesh_clk -max $scan_port_delay $mesh_scan_in
set_input_delay -clock mesh_clk -min 0 $mesh_scan_in
set_output_delay -clock mesh_clk -max $scan_port_delay $mesh_scan_out
set_output_delay -clock mesh_clk -min 0 $mesh_scan_out

# Fabric clock chain
set_input_delay -clock fab_clk -max $scan_port_delay $fab_scan_in
set_input_delay -clock fab_clk -min 0 $fab_scan_in
set_output_delay -clock fab_clk -max $scan_port_delay $fab_scan_out
set_output_delay -clock fab_clk -min 0 $fab_scan_out
