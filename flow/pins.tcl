# Ports: mesh stop and mesh clock west, vertical link north and south bit by bit, AHB-Lite, fabric clock and scan east
source $::env(FLOW_DIR)/libraries.tcl
load_stage $::env(STAGE_IN)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_right [expr {[$die xMax] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Track grids of the pin layers: {offset pitch}
set tracks {M4 {0.012 0.048} M5 {0.012 0.048} M6 {0.016 0.064} M7 {0.016 0.064}}
proc on_track {layer position} {
  lassign [dict get $::tracks $layer] offset pitch
  expr {$offset + round(($position - $offset) / $pitch) * $pitch}
}

proc bits {name} {
  set found {}
  foreach term [[ord::get_db_block] getBTerms] {
    set term_name [$term getName]
    if {$term_name eq $name || [string match "$name\\\[*\\\]" $term_name]} {
      lappend found $term_name
    }
  }
  lsort -dictionary $found
}

# Spreads the ports evenly over a stretch of one edge
proc place_along {edge layer names from to} {
  set count [llength $names]
  if {$count == 0} return
  set step [expr {($to - $from) / double($count)}]
  set position [expr {$from + $step / 2.0}]
  foreach name $names {
    set at [on_track $layer $position]
    switch $edge {
      west { place_pin -pin_name $name -layer $layer -location [list 0 $at] -force_to_die_boundary }
      east { place_pin -pin_name $name -layer $layer -location [list $::die_right $at] -force_to_die_boundary }
      north { place_pin -pin_name $name -layer $layer -location [list $at $::die_top] -force_to_die_boundary }
      south { place_pin -pin_name $name -layer $layer -location [list $at 0] -force_to_die_boundary }
    }
    set position [expr {$position + $step}]
  }
}

# Macro rows, from the placed SRAMs
set north_row_bottom $core_top
set south_row_top $core_bottom
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  set box [$inst getBBox]
  if {[$box yMin] / double($dbu) > ($core_bottom + $core_top) / 2.0} {
    set north_row_bottom [expr {min($north_row_bottom, [$box yMin] / double($dbu))}]
  } else {
    set south_row_top [expr {max($south_row_top, [$box yMax] / double($dbu))}]
  }
}

# Vertical link: bit i of a direction has the same x on both edges, so that tiles abut.
# Southbound bits are on M5 and northbound bits on M7, interleaved along the edge.
set margin $::env(LINK_PIN_MARGIN)
set link_from [expr {$core_left + $margin}]
set link_to [expr {$core_right - $margin}]
set slot [expr {($link_to - $link_from) / 1152.0}]
for {set bit 0} {$bit < 576} {incr bit} {
  set x [on_track M5 [expr {$link_from + (2 * $bit + 0.5) * $slot}]]
  place_pin -pin_name "vl_sb_in\[$bit\]" -layer M5 -location [list $x $die_top] -force_to_die_boundary
  place_pin -pin_name "vl_sb_out\[$bit\]" -layer M5 -location [list $x 0] -force_to_die_boundary
  set x [on_track M7 [expr {$link_from + (2 * $bit + 1.5) * $slot}]]
  place_pin -pin_name "vl_nb_out\[$bit\]" -layer M7 -location [list $x $die_top] -force_to_die_boundary
  place_pin -pin_name "vl_nb_in\[$bit\]" -layer M7 -location [list $x 0] -force_to_die_boundary
}

# Mesh stop: data out beside the north macro row and data in beside the south row on M6,
# requests, snoops and responses in the band on M4 around the mesh clock and reset
set margin $::env(WEST_PIN_MARGIN)
set data_out [concat [bits ms_dat_out_valid] [bits ms_dat_out_flit] [bits ms_dat_out_credit]]
set data_in [concat [bits ms_dat_in_credit] [bits ms_dat_in_flit] [bits ms_dat_in_valid]]
place_along west M6 [lreverse $data_out] [expr {$north_row_bottom + $margin}] [expr {$core_top - $margin}]
place_along west M6 $data_in [expr {$core_bottom + $margin}] [expr {$south_row_top - $margin}]

set middle [expr {($core_bottom + $core_top) / 2.0}]
set upper [concat [bits ms_req_valid] [bits ms_req_flit] [bits ms_req_credit] [bits ms_snp_valid] [bits ms_snp_flit] \
  [bits ms_snp_credit]]
set lower [concat [bits ms_rsp_in_valid] [bits ms_rsp_in_flit] [bits ms_rsp_in_credit] [bits ms_rsp_out_valid] \
  [bits ms_rsp_out_flit] [bits ms_rsp_out_credit]]
place_along west M4 [lreverse $upper] [expr {$middle + 4.0}] [expr {$north_row_bottom - $margin}]
place_along west M4 [list mesh_clk mesh_rst_n] [expr {$middle - 1.0}] [expr {$middle + 1.0}]
place_along west M4 $lower [expr {$south_row_top + $margin}] [expr {$middle - 4.0}]

# AHB-Lite and the fabric clock above the middle, scan below it, on M4 in the band
set ahb {}
foreach name {ahb_hsel ahb_haddr ahb_htrans ahb_hwrite ahb_hsize ahb_hburst ahb_hprot ahb_hwdata ahb_hready \
    ahb_hrdata ahb_hreadyout ahb_hresp} {
  lappend ahb {*}[bits $name]
}
place_along east M4 [lreverse [concat [list fab_clk fab_rst_n] $ahb]] [expr {$middle + 4.0}] [expr {$north_row_bottom - $margin}]
set scan [concat [bits scan_en] [bits scan_in] [bits scan_out]]
place_along east M4 $scan [expr {$south_row_top + $margin}] [expr {$middle - 4.0}]

# Every port must have been placed
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  if {![llength [$term getBPins]]} {
    error "pins: [$term getName] has no place"
  }
}

save_stage 3_pins
