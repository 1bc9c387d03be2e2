# Die, rows and tracks from the netlist's area
source $::env(FLOW_DIR)/libraries.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro $::env(MACRO_NAMES) {
  read_lef $platform/lef/$macro.lef
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_TOP)
read_sdc $::env(FLOW_SDC)
set_dont_use $::env(DONT_USE)

# Area to place: macros as drawn, and every plain flop at the size of the scan flop that replaces it
set block [ord::get_db_block]
set libraries [[ord::get_db] getLibs]
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
    set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set area [expr {[$twin getWidth] * [$twin getHeight] / 1e6}]
  }
  set cell_area [expr {$cell_area + $area}]
}

# Core of the target utilization, 1.25 times as wide as tall, in whole sites and rows
set site_width 0.054
set row_height 0.270
set core_area [expr {($macro_area + $cell_area) * 100.0 / $::env(CORE_UTILIZATION)}]
set aspect $::env(CORE_WIDTH_OVER_HEIGHT)
set rows [expr {round(sqrt($core_area / $aspect) / $row_height)}]
set sites [expr {round($rows * $row_height * $aspect / $site_width)}]
# The outline is frozen with the RTL: a later netlist keeps it, and its utilization is only reported
if {[info exists ::env(FROZEN_ROWS)] && $::env(FROZEN_ROWS) ne ""} {
  set rows $::env(FROZEN_ROWS)
  set sites $::env(FROZEN_SITES)
}
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set margin $::env(CORE_MARGIN)
puts "floorplan: macros [format %.1f $macro_area] um2, cells after scan [format %.1f $cell_area] um2"
puts "floorplan: core [format %.3f $core_width] x [format %.3f $core_height] um, $rows rows of $sites sites,\
 utilization [format %.1f [expr {100.0 * ($macro_area + $cell_area) / ($core_width * $core_height)}]]%"

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

save_stage 1_floorplan
