# Filter SRAMs in facing pairs along the north and south edges, line buffer at the west end of the band
source $::env(FLOW_DIR)/libraries.tcl
load_stage $::env(STAGE_IN)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Find the macros by their place in the hierarchy; the database escapes the brackets
set filter_macros {}
set line_buffer_macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  if {[regexp {u_bank(\d)[./]g_quad\\?\[(\d)\\?\][./]u_(tag|sharer)[./]u_macro$} $name -> bank quad kind]} {
    dict set filter_macros $bank $quad $kind $inst
  } elseif {[regexp {u_line_buffer[./]g_slice\\?\[(\d)\\?\][./]u_rf[./]u_macro$} $name -> slice]} {
    dict set line_buffer_macros $slice $inst
  } else {
    error "macros: $name belongs to no known group"
  }
}
if {[dict size $filter_macros] != 4 || [dict size $line_buffer_macros] != 8} {
  error "macros: expected 4 banks and 8 line buffer slices"
}

# Pins are on the left edge in R0, so a pair is MY then R0 with the pin edges facing across a channel.
# The M4 supply and signal pins sit on the track grid when y is a multiple of 0.048 um.
proc place_at {inst x y orientation} {
  set x [expr {round($x / 0.054) * 0.054}]
  set y [expr {round($y / 0.048) * 0.048}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# Macro widths and channels in whole sites. Neighbouring pairs stand back to back one site further apart
# than the rounding gives, because its 0.02 um gap breaks the M4 spacing of 0.024 um between their
# obstructions.
set site 0.054
set sram [[ord::get_db] findMaster fakeram_256x128]
set sram_drawn [expr {[$sram getWidth] / double($dbu)}]
set sram_width [expr {(ceil($sram_drawn / $site) + 1) * $site}]
set sram_height [expr {[$sram getHeight] / double($dbu)}]
set spare [expr {$core_right - $core_left - 16 * $sram_width}]
set channel [expr {floor((min($::env(MACRO_CHANNEL_MAX), $spare / 8.0) - $sram_width + $sram_drawn) / $site) * $site}]
if {$channel + $sram_width - $sram_drawn < $::env(MACRO_CHANNEL_MIN)} {
  error "macros: the core leaves [format %.2f $channel] um channels, under $::env(MACRO_CHANNEL_MIN)"
}
set row_width [expr {16 * $sram_width + 8 * $channel}]
set west_gap [expr {$core_right - $core_left - $row_width}]
puts "macros: [format %.3f [expr {$channel + $sram_width - $sram_drawn}]] um between pin edges, [format %.2f $west_gap] um left at the west end"

# Banks 0 and 1 along the north edge, 2 and 3 along the south edge, west to east.
# Read data leaves at the foot of the pin edge, so the south row is mirrored top to bottom: in both rows
# the read pins then face the band, and their wires don't run the length of the channel.
set north_y [expr {floor(($core_top - $sram_height) / 0.048) * 0.048}]
set south_y [expr {ceil($core_bottom / 0.048) * 0.048}]
foreach {bank y tag_orientation sharer_orientation} [list 0 $north_y MY R0 1 $north_y MY R0 \
    2 $south_y R180 MX 3 $south_y R180 MX] {
  foreach quad {0 1 2 3} {
    set pair [expr {($bank % 2) * 4 + $quad}]
    set x [expr {$core_right - $row_width + $pair * (2 * $sram_width + $channel)}]
    place_at [dict get $filter_macros $bank $quad tag] $x $y $tag_orientation
    place_at [dict get $filter_macros $bank $quad sharer] [expr {$x + $sram_width + $channel}] $y $sharer_orientation
  }
}

# Line buffer: slices 0 to 3 above the pass-through strip and 4 to 7 below it, in facing pairs whose
# channels line up with the first filter channels, so that the same M9 straps feed them
set regfile [[ord::get_db] findMaster fakeregfile_64x64]
set regfile_width [expr {ceil([$regfile getWidth] / double($dbu) / $site) * $site}]
set regfile_height [expr {[$regfile getHeight] / double($dbu)}]
set middle [expr {($core_bottom + $core_top) / 2.0}]
set strip_half [expr {$::env(PASSTHRU_STRIP_ROWS) * 0.27 / 2.0 + $::env(LINE_BUFFER_STRIP_GAP)}]
set upper_y [expr {$middle + $strip_half}]
set lower_y [expr {$middle - $strip_half - $regfile_height}]
foreach slice {0 1 2 3 4 5 6 7} {
  set y [expr {$slice < 4 ? $upper_y : $lower_y}]
  set pair [expr {$::env(LINE_BUFFER_FIRST_CHANNEL) + ($slice % 4) / 2}]
  set channel_left [expr {$core_right - $row_width + $pair * (2 * $sram_width + $channel) + $sram_width}]
  if {$slice % 2 == 0} {
    place_at [dict get $line_buffer_macros $slice] [expr {$channel_left - $regfile_width}] $y MY
  } else {
    place_at [dict get $line_buffer_macros $slice] [expr {$channel_left + $channel}] $y R0
  }
}

# Keep-out around every macro, then taps in what is left of the rows
set halo $::env(MACRO_HALO)
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo

save_stage 2_macros
