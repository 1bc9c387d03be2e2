# Timing of a saved stage in one mode, at each corner of the stage
source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/clock_report.tcl
set stage $::env(STAGE)
set constraints constraints/$::env(MODE).sdc

# Wires: extracted once routed, estimated from the global routes or the placement before. Routed, the
# wires are extracted ahead of the constraints, so that the port budgets' reference register is the
# one nearest the mean arrival with its wires, as in the hand-off SDC and at sign-off, and then again
# for the port loads that the constraints set.
if {$stage in {9_route 10_final}} {
  set parasitics extracted
  read_db $::env(STAGE_IN)
  source $::env(PLATFORM_DIR)/setRC.tcl
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
  if {[info exists ::env(CLOCK_TREE_BUILT)]} {
    set ::clock_tree_built $::env(CLOCK_TREE_BUILT)
  }
  read_sdc $constraints
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
} elseif {$stage eq "8_groute"} {
  set parasitics "global routes"
  load_stage $::env(STAGE_IN) $constraints
  set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
  set_global_routing_layer_adjustment M2-M3 $::env(ROUTE_ADJUST_LOW)
  set_global_routing_layer_adjustment M4-M7 $::env(ROUTE_ADJUST_HIGH)
  global_route -allow_congestion
  estimate_parasitics -global_routing
} else {
  set parasitics placement
  load_stage $::env(STAGE_IN) $constraints
  set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
  }
  estimate_parasitics -placement
}

puts "mode $::env(MODE), stage $stage, wires from $parasitics (ps)"
foreach corner $corners {
  puts [format "corner %s: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f" $corner \
    [worst_slack -max {*}[corner_option $corner]] [total_negative_slack -max {*}[corner_option $corner]] \
    [worst_slack -min {*}[corner_option $corner]] [total_negative_slack -min {*}[corner_option $corner]]]
}
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  report_clock_arrivals
}
# Gaps in the constraints. Reserved flit and AHB-Lite bits that the logic never reads show up as
# untimed endpoints at their input ports, and are left out of the count.
check_setup -no_clock -no_input_delay -no_output_delay -multiple_clock -loops
with_output_to_variable gaps {check_setup -verbose -unconstrained_endpoints}
set untimed 0
foreach line [split $gaps "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  set port [get_ports -quiet $name]
  if {[llength $port] && [get_property $port direction] eq "input"} continue
  incr untimed
  puts "untimed endpoint $name"
}
puts "unconstrained endpoints: $untimed"

report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 3 -endpoint_path_count 1 -sort_by_slack -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
