# Functional mode
set constraints [file dirname [info script]]
set mesh_period 909
set mesh_setup_margin 25
set fab_period 4000
set fab_setup_margin 120
set scan_port_delay 180

source $constraints/clocks.sdc

# Scan is off in normal operation.
set_case_analysis 0 [get_ports scan_en]
# The BIST select registers stay cleared outside a BIST run, so the wrappers pass the functional inputs.
# Their flops drive the complement on QN, so a cleared select is a 1 there.
set_case_analysis 1 [get_pins -of_objects [get_cells {u_mbist.bist_sel* u_mbist.rf_bist_sel*}] -filter "direction == output"]

source $constraints/ports.sdc
source $constraints/budgets.sdc
source $constraints/scan.sdc
source $constraints/crossings.sdc
source $constraints/derates.sdc
