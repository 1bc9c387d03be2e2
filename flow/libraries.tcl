# Liberty of every flavour in use at the timing corners, then the SRAM views
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)

# Placement works at the slow corner alone; from the clock tree on, hold is repaired at the fast one too.
if {[info exists ::env(TIMING_CORNERS)]} {
  set corners $::env(TIMING_CORNERS)
} else {
  set corners [list $::env(CORNER)]
}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  set scope [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  foreach flavour $::env(VT_FLAVOURS) {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
      read_liberty {*}$scope [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*]] 0]
    }
  }
  # The SRAM views are typical only and stand in at every corner, with the derate of the SDC
  foreach macro $::env(MACRO_NAMES) {
    read_liberty {*}$scope $platform/lib/NLDM/$macro.lib
  }
}

# Options that name a corner to the timer, which knows corners only once there are several
proc corner_option {corner} {
  if {[llength $::corners] > 1} {
    return [list -corner $corner]
  }
  return {}
}

# Saved stages keep no constraints, so each reads them again. Behind the clock tree the SDC
# measures the port budgets from the registers' mean clock arrival.
proc load_stage {database {constraints ""}} {
  if {$constraints eq ""} {
    set constraints $::env(FLOW_SDC)
  }
  read_db $database
  if {[info exists ::env(CLOCK_TREE_BUILT)]} {
    set ::clock_tree_built $::env(CLOCK_TREE_BUILT)
  }
  read_sdc $constraints
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::env(DONT_USE)
}

proc save_stage {name} {
  write_db $::env(FLOW_BUILD)/$name.odb
  write_def $::env(FLOW_BUILD)/$name.def
}
