# Scan shift: both clock ports driven by the tester at 200 MHz
set constraints [file dirname [info script]]
set mesh_period 5000
set mesh_setup_margin 150
set fab_period 5000
set fab_setup_margin 150
set scan_port_delay 2500

source $constraints/clocks.sdc

# Shift holds scan_en for the whole load and unload.
set_case_analysis 1 [get_ports scan_en]

source $constraints/ports.sdc
source $constraints/budgets.sdc
source $constraints/scan.sdc

# Paths between the clocks
# The tester drives both clock ports from one shift clock, so here the clocks are in phase, and a chain
# passes from one tree to the other through a lockup latch that is timed like any other path, hold
# included. The lockup latches are the only cells that launch on a falling edge.

# Every functional crossing launches on a rising edge and keeps the bound that it has in the functional
# mode, so that one set of repairs serves both.
set_max_delay 909 -ignore_clock_latency -rise_from [get_clocks mesh_clk] -to [get_clocks fab_clk]
set_max_delay 909 -ignore_clock_latency -rise_from [get_clocks fab_clk] -to [get_clocks mesh_clk]
# These paths end on functional data pins, which every scan flop ignores while scan_en is high, and
# outside shift the clocks are asynchronous, so their hold check means nothing.
set_false_path -hold -rise_from [get_clocks mesh_clk] -to [get_clocks fab_clk]
set_false_path -hold -rise_from [get_clocks fab_clk] -to [get_clocks mesh_clk]

# mesh_rst_n is asserted asynchronously and released through the two-flop reset synchronizer; the bound
# keeps its wire to the synchronizer short.
set_max_delay 909 -ignore_clock_latency -from [get_ports mesh_rst_n]
# Its release reaches only the synchronizer's clear pins, where no hold time applies to an asynchronous edge.
set_false_path -hold -from [get_ports mesh_rst_n]

source $constraints/derates.sdc
