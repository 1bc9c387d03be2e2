# At-speed memory BIST
set constraints [file dirname [info script]]
set mesh_period 909
set mesh_setup_margin 25
set fab_period 4000
set fab_setup_margin 120
set scan_port_delay 180

source $constraints/clocks.sdc

# Scan is off during BIST.
set_case_analysis 0 [get_ports scan_en]
# The BIST select registers are set for the whole run, so every macro input comes from the sequencer.
# Their flops drive the complement on QN, so a set select is a 0 there.
set_case_analysis 0 [get_pins -of_objects [get_cells {u_mbist.bist_sel* u_mbist.rf_bist_sel*}] -filter "direction == output"]

source $constraints/ports.sdc
source $constraints/budgets.sdc
source $constraints/scan.sdc
source $constraints/crossings.sdc
source $constraints/derates.sdc
