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
