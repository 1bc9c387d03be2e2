# ECO round on the final database: edits and repair on sign-off's parasitics, then routing of what changed
source $::env(FLOW_DIR)/libraries.tcl
load_stage $::env(STAGE_IN)
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set block [ord::get_db_block]

# Sign-off's extracted parasitics, one file a corner, so that repair sees what sign-off saw
foreach corner $corners {
  read_spef {*}[corner_option $corner] $::env(ECO_PARASITICS)/$corner.spef
}

# Cells that stand keep their place; only new and resized cells move
remove_fillers
set standing {}
set locked {}
foreach inst [$block getInsts] {
  dict set standing [$inst getName] $inst
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

global_route -start_incremental

# The round's own edits, then repair
if {[info exists ::env(ECO_EDITS)] && $::env(ECO_EDITS) ne ""} {
  source $::env(ECO_EDITS)
}
repair_timing -setup -setup_margin $::env(ROUTED_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(ROUTED_HOLD_MARGIN)
detailed_placement
foreach inst $locked {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# Nets whose pins changed or moved lose their wires and are routed again
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {![dict exists $standing [[$iterm getInst] getName]]} {
      odb::dbWire_destroy [$net getWire]
      break
    }
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(FLOW_BUILD)/reports/11_eco_drc.rpt -verbose 1

# Fillers again, and every supply pin on its net
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

save_stage 11_eco
