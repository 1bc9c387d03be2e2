# Scan shift: both clock ports driven by the tester at 200 MHz
set constraints [file dirname [info script]]
set mesh_period 5000
set mesh_setup_margin 150
set fab_period 5000
set fab_setup_margin 150
set scan_port_delay 1000

source $constraints/clocks.sdc

# Shift holds scan_en for the whole load and unload.
set_case_analysis 1 [get_ports scan_en]

source $constraints/ports.sdc
source $constraints/budgets.sdc
source $constraints/scan.sdc
source $constraints/crossings.sdc
source $constraints/derates.sdc
