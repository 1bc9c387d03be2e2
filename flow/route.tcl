# Global routing, repair on its wires, then detailed routing on M2 to M7
source $::env(FLOW_DIR)/libraries.tcl
load_stage $::env(STAGE_IN)
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set reports $::env(FLOW_BUILD)/reports

# M2 and M3 carry the pin access under the rails, so they keep more room for detailed routing
set_global_routing_layer_adjustment M2-M3 $::env(ROUTE_ADJUST_LOW)
set_global_routing_layer_adjustment M4-M7 $::env(ROUTE_ADJUST_HIGH)

# Global routing must end without overflow
if {[catch {global_route -congestion_report_file $reports/8_groute_congestion.rpt -verbose} message]} {
  save_stage 8_groute
  error "route: global routing left overflow ($message)"
}
estimate_parasitics -global_routing

# Repair on the global routes; the routes follow the moved and new cells
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

# Setup repair takes SLVT freely; spare slack goes back to power, which keeps SLVT under a quarter
# of the cells.
repair_timing -recover_power 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(HOLD_SETUP_FLOOR)

# scan_en is a constant in every mode, so the timer gives its tree no slew and nothing above repairs
# it, while sign-off checks its slew all the same. Its design repair runs with the constant lifted.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -global_routing
repair_design
set_case_analysis 0 [get_ports scan_en]

detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# Antennas, by the technology LEF's rules
if {[check_antennas -report_file $reports/8_groute_antennas.rpt] > 0} {
  repair_antennas -jumper_only
}

foreach corner $corners {
  puts [format "route: corner %s after global routing, setup WNS %.1f, hold WNS %.1f ps" $corner \
    [worst_slack -max {*}[corner_option $corner]] [worst_slack -min {*}[corner_option $corner]]]
}
report_tns
report_tns -min
save_stage 8_groute

# Detailed routing only once timing is nearly met on the global routes
set setup [worst_slack -max]
if {$setup < $::env(ROUTE_SETUP_LIMIT)} {
  error "route: setup WNS [format %.1f $setup] ps on the global routes, beyond the limit of $::env(ROUTE_SETUP_LIMIT) ps"
}

detailed_route -output_drc $reports/9_route_drc.rpt -verbose 1

# Repair on the extracted routes, where the make include names a hook of the layout tool for it
if {[info exists ::env(POST_ROUTE_HOOK)] && $::env(POST_ROUTE_HOOK) ne ""} {
  source $::env(POST_ROUTE_HOOK)
  detailed_route -check_only -output_drc $reports/9_route_drc.rpt
}
set report [open $reports/9_route_drc.rpt]
set violations [regexp -all -line {^violation type} [read $report]]
close $report
puts "route: $violations router DRC violations left"
check_antennas -report_file $reports/9_route_antennas.rpt

save_stage 9_route
