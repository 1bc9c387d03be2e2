# Gate-level netlist of a placed or routed DEF, for the scan shift check
set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $::env(MACRO_NAMES) {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(SCAN_DEF)

write_verilog $::env(SCAN_NETLIST)
