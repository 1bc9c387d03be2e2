# Fillers, the final database and DEF, and the layout netlist
source $::env(FLOW_DIR)/libraries.tcl
load_stage $::env(STAGE_IN)
set_propagated_clock [all_clocks]

# Every gap of the rows gets a filler; they carry only the rails
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
check_power_grid -net VDD
check_power_grid -net VSS

# Router's own check on the finished layout
detailed_route -check_only -output_drc $::env(FLOW_BUILD)/reports/10_final_drc.rpt
set report [open $::env(FLOW_BUILD)/reports/10_final_drc.rpt]
set violations [regexp -all -line {^violation type} [read $report]]
close $report
puts "final: $violations router DRC violations"

# Nets without wires, supply pins on no net, and macros that are loose or off the die
set block [ord::get_db_block]
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}
set unpowered 0
set illegal 0
set die [$block getDieArea]
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unpowered
    }
  }
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] ||
        [$box yMax] > [$die yMax] || [$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
      incr illegal
    }
  }
}
puts "final: $unrouted unrouted nets"
puts "final: $unpowered unconnected supply pins"
puts "final: $illegal illegal macros"

save_stage 10_final
write_def $::env(FLOW_BUILD)/final.def

# Layout netlist, without the cells that hold no logic
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(FLOW_BUILD)/final.v
