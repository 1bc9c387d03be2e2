# Synthesis of bucheon_ha with gatesyn; settings come from tools.mk
set platform $::env(PLATFORM_DIR)
set corner SS
set threads $::env(THREADS)
set build $::env(SYNTH_DIR)

set_thread_count $threads

# Libraries: LVT first, since the first file sets the units and gives the flops
foreach flavour $::env(SYNTH_VT) {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*] 0]
  }
}
foreach macro $::env(MACRO_NAMES) {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro $::env(MACRO_NAMES) {
  read_lef $platform/lef/$macro.lef
}

# DFFHQx4 has no scan twin; scan flops come in after the floorplan
set_dont_use $::env(DONT_USE)

# Registers stay one for one with the RTL, with the polarity of the source
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The BIST muxes stay in their wrappers, so that test logic is one level deep on every macro input
set_keep_hierarchy -in_place ha_sram_256x128 ha_rf_64x64

read_rtl -top $::env(DESIGN_TOP) -parameter TRACKER_ENTRIES=$::env(TRACKER_ENTRIES) {*}$::env(DESIGN_FILES)
set_layout_estimate -no_port_buffers
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SYNTH_SDC)

# The inner stages guide the equivalence check of the layout netlist
synthesize -effort $::env(SYNTH_EFFORT) -stages $build/stages

report_results > $build/results.txt
report_cell_usage -flat > $build/cell_usage.txt
report_checks -path_count 20 > $build/paths.txt
write_register_record -flat $build/registers.tsv
write_netlist -flat $build/bucheon_ha.v
