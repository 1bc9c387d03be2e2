# Clocks of bucheon_ha; the mode file sets the periods and setup margins (ps)

# Mesh clock
create_clock -name mesh_clk -period $mesh_period [get_ports mesh_clk]
set_clock_uncertainty -setup $mesh_setup_margin [get_clocks mesh_clk]
set_clock_uncertainty -hold 8 [get_clocks mesh_clk]

# Fabric clock
create_clock -name fab_clk -period $fab_period [get_ports fab_clk]
set_clock_uncertainty -setup $fab_setup_margin [get_clocks fab_clk]
set_clock_uncertainty -hold 8 [get_clocks fab_clk]

# Clock drivers
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {mesh_clk fab_clk}]
