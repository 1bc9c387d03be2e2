# Slow-corner Liberty of every flavour in use, then the SRAM views
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)

foreach flavour $::env(VT_FLAVOURS) {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_$::env(CORNER)_nldm_*] 0]
  }
}
foreach macro $::env(MACRO_NAMES) {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# Saved stages keep no constraints, so each reads them again
proc load_stage {database {constraints ""}} {
  if {$constraints eq ""} {
    set constraints $::env(FLOW_SDC)
  }
  read_db $database
  read_sdc $constraints
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::env(DONT_USE)
}

proc save_stage {name} {
  write_db $::env(FLOW_BUILD)/$name.odb
  write_def $::env(FLOW_BUILD)/$name.def
}
