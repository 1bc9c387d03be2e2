# Layout and synthesis: functional and BIST paths together, so that both get repaired
set constraints [file dirname [info script]]
set mesh_period 909
set mesh_setup_margin 25
set fab_period 4000
set fab_setup_margin 120
set scan_port_delay 180

source $constraints/clocks.sdc

# Scan is off in normal operation and in BIST; shift timing is repaired from its own mode.
set_case_analysis 0 [get_ports scan_en]

source $constraints/ports.sdc
source $constraints/budgets.sdc
source $constraints/scan.sdc
source $constraints/crossings.sdc
source $constraints/derates.sdc

# The BIST select registers change one cycle before the first and one after the last macro access, and
# each mode holds them still, so their own paths get two cycles here as in neither mode are they timed.
set_multicycle_path 2 -setup -from [get_cells {u_mbist.bist_sel* u_mbist.rf_bist_sel*}]
set_multicycle_path 1 -hold -from [get_cells {u_mbist.bist_sel* u_mbist.rf_bist_sel*}]

# Input ports are repaired to INPUT_HOLD_MARGIN instead of HOLD_MARGIN, by seeing their earliest arrival
# that much sooner. Hold into the block reads 4 to 6 ps worse in the chip's flat timing than in the block
# alone, and these paths have hundreds of picoseconds of setup to spare.
set input_hold_extra [expr {$::env(INPUT_HOLD_MARGIN) - $::env(HOLD_MARGIN)}]
set_input_delay {*}$mesh_outside -min -$input_hold_extra [concat $mesh_stop_inputs $link_inputs $scan_inputs]
set_input_delay {*}$fab_outside -min -$input_hold_extra [concat $ahb_inputs [get_ports fab_rst_n]]
