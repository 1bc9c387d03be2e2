# Worst slack of one mode at one corner, from the hand-off views and the kit's Liberty alone
set platform $::env(PLATFORM_DIR)
set corner $::env(HANDOFF_CORNER)
set views $::env(HANDOFF_VIEWS)
set top $::env(DESIGN_TOP)

# Cells of every flavour in use, then the SRAMs' typical views
foreach flavour $::env(VT_FLAVOURS) {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*]] 0]
  }
}
foreach macro $::env(MACRO_NAMES) {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# Netlist, constraints, then the parasitics, so that the SDC's port loads are timed with them
read_verilog $views/$top.v
link_design $top
read_sdc $::env(HANDOFF_SDC)
read_spef $views/${top}_$corner.spef

puts [format "handoff_timing: setup %.3f hold %.3f" [worst_slack -max] [worst_slack -min]]
report_checks -path_delay max -digits 1
report_checks -path_delay min -digits 1
