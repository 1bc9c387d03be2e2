# Paths between mesh_clk and fab_clk, and the asynchronous reset (ps)

# The clocks are asynchronous, and every path between them ends in a synchronizer or a held word of a
# handshake. Each is bounded to one mesh period, so that the handshakes' latency holds, and has no hold check.
set_max_delay 909 -ignore_clock_latency -from [get_clocks mesh_clk] -to [get_clocks fab_clk]
set_max_delay 909 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks mesh_clk]
# Hold between asynchronous clocks has no meaning; the synchronizers take care of metastability.
set_false_path -hold -from [get_clocks mesh_clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks mesh_clk]

# mesh_rst_n is asserted asynchronously and released through the two-flop reset synchronizer; the bound
# keeps its wire to the synchronizer short.
set_max_delay 909 -ignore_clock_latency -from [get_ports mesh_rst_n]
# Its release reaches only the synchronizer's clear pins, where no hold time applies to an asynchronous edge.
set_false_path -hold -from [get_ports mesh_rst_n]
