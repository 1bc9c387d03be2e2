# Power grid: M1 and M2 rails, M9 straps, and over the macros M5 and M8 straps
source $::env(FLOW_DIR)/libraries.tcl
load_stage $::env(STAGE_IN)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails between facing SRAMs are reachable only from above their channel, and each SRAM only through
# the M8 straps over it. The M9 straps therefore come in VDD and VSS pairs at a quarter of the pitch of
# the SRAM pairs: one centred on each channel, one over each SRAM and one on each seam.
set facing {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128" || [$inst getOrient] ne "MY"} continue
  lappend facing [expr {[[$inst getBBox] xMax] / double($dbu)}]
}
set facing [lsort -real -unique $facing]
set pair_pitch [expr {[lindex $facing 1] - [lindex $facing 0]}]
set channel_centre [expr {[lindex $facing 0] + ($pair_pitch - 2 * [[[ord::get_db] findMaster fakeram_256x128] getWidth] / double($dbu)) / 2.0}]
set strap_pitch [expr {$pair_pitch / 4.0}]
set strap_width $::env(M9_STRAP_WIDTH)
set strap_spacing $::env(M9_STRAP_SPACING)
set first_strap [expr {$channel_centre - $strap_width - $strap_spacing / 2.0 - $core_left}]
set first_strap [expr {$first_strap - floor($first_strap / $strap_pitch) * $strap_pitch}]
puts "pdn: M9 pairs every [format %.3f $strap_pitch] um, first at [format %.3f [expr {$core_left + $first_strap}]] um"

# Standard cell grid; M9 also carries the feed points
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $::env(RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer M2 -width $::env(RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
  -offset $first_strap -starts_with POWER -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}

# Stacked vias from the rails to M9, at most four cuts wide, since M6 and M7 allow at most 0.64 um
# across a wire and each stack takes the M9 strap's width on every layer between
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch {0.114 0.114} -max_columns 4

# Macro grids: M5 across the SRAMs' M4 supply pins, M8 across M5, joined to the M9 straps
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeram_256x128 fakeregfile_64x64} \
  -halo $::env(MACRO_HALO)
add_pdn_stripe -grid macros -layer M5 -width $::env(MACRO_M5_WIDTH) -pitch $::env(MACRO_M5_PITCH) \
  -offset [expr {$::env(MACRO_M5_PITCH) / 4.0}]
add_pdn_stripe -grid macros -layer M8 -width $::env(MACRO_M8_WIDTH) -pitch $::env(MACRO_M8_PITCH) \
  -offset [expr {$::env(MACRO_M8_PITCH) / 4.0}]
add_pdn_connect -grid macros -layers {M4 M5}
# At most four cuts along M5, so that the stack's M6 pad stays within 0.64 um
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch {0.114 0.114} -max_rows 4
add_pdn_connect -grid macros -layers {M8 M9} -cut_pitch {0.114 0.114}

pdngen -failed_via_report $::env(FLOW_BUILD)/reports/4_pdn_failed_vias.rpt
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 4_pdn
