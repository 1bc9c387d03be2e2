# Fillers, the final database and DEF, and the layout netlist
source $::env(FLOW_DIR)/libraries.tcl
load_stage $::env(STAGE_IN)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Vt recovery on the extracted wires
# Setup repair takes SLVT freely, and power recovery on the global routes gives little of it back, so
# cells with spare slack return to LVT here, most slack first. The two flavours share one layout, so
# the routing stands. A swap that leaves less than the floor on any path through the cell is undone.
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing

proc worst_slacks {inst} {
  set setup 1e9
  set hold 1e9
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $setup} {
      set setup $slack
    }
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack] && $slack < $hold} {
      set hold $slack
    }
  }
  return [list $setup $hold]
}

set logic 0
set candidates {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match TAPCELL* $master] || [string match DECAP* $master] || ![regexp {_(L|R|SL)$} $master]} continue
  incr logic
  if {![string match *_SL $master]} continue
  set clocked 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set clocked 1
    }
  }
  if {!$clocked} {
    lappend candidates [list [lindex [worst_slacks $inst] 0] [$inst getName]]
  }
}

set slvt [llength $candidates]
set target [expr {int($::env(VT_RECOVERY_SHARE) * $logic / 100.0)}]
set swapped 0
set undone 0
foreach candidate [lsort -real -decreasing -index 0 [lsort -index 1 $candidates]] {
  lassign $candidate slack name
  if {$slvt <= $target || $slack < $::env(VT_RECOVERY_START)} break
  set inst [$block findInst $name]
  set fast [$inst getMaster]
  set slow [[ord::get_db] findMaster [regsub {_SL$} [$fast getName] _L]]
  if {$slow eq "NULL"} continue
  $inst swapMaster $slow
  lassign [worst_slacks $inst] setup hold
  if {$setup < $::env(VT_RECOVERY_FLOOR) || $hold < $::env(ROUTED_HOLD_MARGIN)} {
    $inst swapMaster $fast
    incr undone
  } else {
    incr slvt -1
    incr swapped
  }
}
puts [format "final: Vt recovery swapped %d cells to LVT, undid %d, SLVT now %d of %d cells (%.1f%%)" \
  $swapped $undone $slvt $logic [expr {100.0 * $slvt / $logic}]]
report_worst_slack -max
report_worst_slack -min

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
