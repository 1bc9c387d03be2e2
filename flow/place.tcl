# Placement: pass-through strip, global placement, timing-driven placement and repair
source $::env(FLOW_DIR)/libraries.tcl
load_stage $::env(STAGE_IN)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Pass-through flops in a fence of rows at mid-height; each settles under its bit's pins,
# which share an x on the north and south edges.
set rows $::env(PASSTHRU_STRIP_ROWS)
set row_height [expr {round(0.27 * $dbu)}]
set middle_row [expr {[$core yMin] + ([$core yMax] - [$core yMin]) / 2 / $row_height * $row_height}]
set strip_bottom [expr {$middle_row - $rows / 2 * $row_height}]
set strip_top [expr {$strip_bottom + $rows * $row_height}]
set region [odb::dbRegion_create $block passthru_strip]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [$core xMin] $strip_bottom [$core xMax] $strip_top
set group [odb::dbGroup_create $region passthru_strip]
set strip_flops 0
foreach inst [$block getInsts] {
  if {[string match "u_passthru.*" [$inst getName]] && [[$inst getMaster] isSequential]} {
    $group addInst $inst
    incr strip_flops
  }
}
puts "place: $strip_flops pass-through flops in rows [format %.2f [expr {$strip_bottom / double($dbu)}]] to [format %.2f [expr {$strip_top / double($dbu)}]] um"

# Wire-driven placement first, where the scan chains are stitched by location
global_placement -density $::env(PLACE_DENSITY)
source $::env(FLOW_DIR)/scan_stitch.tcl

# Timing-driven placement and repair
global_placement -timing_driven -incremental -density $::env(PLACE_DENSITY)
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup

# Repair reaches for SLVT freely; giving the spare slack back for power returns most of it to LVT and RVT,
# which keeps SLVT under a quarter of the cells.
repair_timing -recover_power 100
detailed_placement
check_placement

# Reports
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded
global_route -allow_congestion -verbose -congestion_report_file $::env(FLOW_BUILD)/reports/6_place_congestion.rpt

save_stage 6_place
