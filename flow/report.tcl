# Timing of a saved stage in one mode at the slow corner
source $::env(FLOW_DIR)/libraries.tcl
load_stage $::env(STAGE_IN) constraints/$::env(MODE).sdc
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
estimate_parasitics -placement

puts "mode $::env(MODE), corner $::env(CORNER), [file tail $::env(STAGE_IN)]"
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack -fields {fanout cap slew} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
