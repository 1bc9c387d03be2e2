# Scan flops in place of the plain ones, before placement
source $::env(FLOW_DIR)/libraries.tcl
load_stage $::env(STAGE_IN)

set block [ord::get_db_block]
set database [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# SDFHx<n> has the pins of DFFHQNx<n> plus SE and SI, and stores the same polarity.
# Until the chains are stitched, SI hangs on scan_en, which every mode holds constant.
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavour]} continue
  set name [$inst getName]
  set scan_master [$database findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  set scan_flop [odb::dbInst_create $block $scan_master "${name}.scan"]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  incr swapped
}
global_connect
puts "scan: $swapped flops replaced by scan flops"

save_stage 5_scan
