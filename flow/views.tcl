# Hand-off views of the routed block at one corner: abstract, parasitics and timing model
source $::env(FLOW_DIR)/libraries.tcl
load_stage $::env(STAGE_IN) constraints/views.sdc
set_propagated_clock [all_clocks]

set corner $::env(VIEW_CORNER)
set views $::env(VIEWS_DIR)
set top $::env(DESIGN_TOP)

# Abstract: every layer in use is blocked over the whole die. It holds no timing, so only the slow
# corner's session writes it, and it is written before extraction changes the wires in memory.
if {$corner eq $::env(CORNER)} {
  write_abstract_lef -bloat_occupied_layers $views/$top.lef
}

# Parasitics. The platform has one set of extraction rules, so both corners get the same wires.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/${top}_$corner.spef
read_spef $views/${top}_$corner.spef
puts [format "views: corner %s without port drivers, setup WNS %.1f ps, hold WNS %.1f ps" $corner \
  [worst_slack -max] [worst_slack -min]]

# Timing model of this corner alone
write_timing_model -library_name ${top}_$corner -cell_name $top $views/${top}_$corner.lib
