# Power grid: M1 and M2 rails, M9 straps, M8 ties over the rows, and M5 and M8 straps over the macros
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
# pdngen places a strap's centre at the offset, so the pair's VDD centre sits half a pair left of the channel's
set first_strap [expr {$channel_centre - ($strap_width + $strap_spacing) / 2.0 - $core_left}]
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
define_pdn_grid -name macros -voltage_domains CORE -macro -cells fakeram_256x128 -halo $::env(MACRO_GRID_HALO)
add_pdn_stripe -grid macros -layer M5 -width $::env(MACRO_M5_WIDTH) -pitch $::env(MACRO_M5_PITCH) \
  -offset [expr {$::env(MACRO_M5_PITCH) / 4.0}]
add_pdn_stripe -grid macros -layer M8 -width $::env(MACRO_M8_WIDTH) -pitch $::env(MACRO_M8_PITCH) \
  -offset [expr {$::env(MACRO_M8_PITCH) / 4.0}]
add_pdn_connect -grid macros -layers {M4 M5}
# At most four cuts along M5, so that the stack's M6 pad stays within 0.64 um
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch {0.114 0.114} -max_rows 4
add_pdn_connect -grid macros -layers {M8 M9} -cut_pitch {0.114 0.114}

# The register files sit among the rows, where the rails' M8 strips carry the current sideways to the
# fed M9 straps. Their M8 therefore repeats the strips, on the rails' tracks and nets, so that each
# strip runs on across the macro. pdngen counts a macro's offset from its lower edge, and the macros'
# edges fall on different points of the row grid, so there is one grid for each point.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set rail_origin [[$block getCoreArea] yMin]
set rf_groups [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} continue
  set first_ground [expr {($rail_origin - [[$inst getBBox] yMin]) % (2 * $row_height)}]
  # pdngen matches -instances as patterns
  dict lappend rf_groups $first_ground [string map [list "\\" "\\\\" "\[" "\\\[" "\]" "\\\]"] [$inst getName]]
}
set strip_width $::env(M8_STRIP_WIDTH)
set rail_pitch [expr {2.0 * $row_height / $dbu}]
foreach first_ground [dict keys $rf_groups] {
  set grid "register_files_$first_ground"
  define_pdn_grid -name $grid -voltage_domains CORE -macro -instances [dict get $rf_groups $first_ground] \
    -halo $::env(MACRO_GRID_HALO) -starts_with GROUND
  add_pdn_stripe -grid $grid -layer M5 -width $::env(MACRO_M5_WIDTH) -pitch $::env(MACRO_M5_PITCH) \
    -offset [expr {$::env(MACRO_M5_PITCH) / 4.0}]
  add_pdn_stripe -grid $grid -layer M8 -width $strip_width -pitch $rail_pitch \
    -spacing [expr {$rail_pitch / 2.0 - $strip_width}] -offset [expr {$first_ground / double($dbu)}]
  add_pdn_connect -grid $grid -layers {M4 M5}
  add_pdn_connect -grid $grid -layers {M5 M8} -cut_pitch {0.114 0.114} -max_rows 1
  add_pdn_connect -grid $grid -layers {M8 M9} -cut_pitch {0.114 0.114}
}

pdngen -failed_via_report $::env(FLOW_BUILD)/reports/4_pdn_failed_vias.rpt
# M8 ties
# The M9 straps meet the feed points only at the bumps, so M8 ties them together across the die. Over
# the rows, pdngen takes any M8 layer as the rails' next layer up and fails on its channels, so the
# ties are drawn here: a narrow strip over every rail, on the rail's net, which touches only the M8
# pads of that rail's own stacks and so adds no cut. Over the SRAMs, the straps of abutting macros are
# bridged across their seam. Wide M8 needs 1 um beside a long parallel run, narrow M8 0.04 um.
set tech [ord::get_db_tech]
set m2 [$tech findLayer M2]
set m8 [$tech findLayer M8]
set half [expr {round($::env(M8_STRIP_WIDTH) / 2.0 * $dbu)}]
set wide_space [expr {round(1.0 * $dbu)}]
set narrow_space [expr {round(0.04 * $dbu)}]
set wide_min [expr {round(0.5 * $dbu)}]
set end_space [expr {round(0.1 * $dbu)}]
set pad_space [expr {round(0.06 * $dbu)}]
set reach [expr {round(($::env(MACRO_HALO) + $::env(M8_STRIP_REACH)) * $dbu)}]
set seam_max [expr {round($::env(MACRO_SEAM_BRIDGE) * $dbu)}]
set core_x1 [[$block getCoreArea] xMin]
set core_x2 [[$block getCoreArea] xMax]

proc m8_shapes {block m8} {
  set straps {}
  set pads {}
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        set rect [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[$box isVia]} {
          set via [expr {[$box getBlockVia] ne "NULL" ? [$box getBlockVia] : [$box getTechVia]}]
          if {[$via getTopLayer] eq $m8 || [$via getBottomLayer] eq $m8} { lappend pads $rect }
        } elseif {[$box getTechLayer] eq $m8} {
          if {[$box getWireShapeType] eq "DRCFILL"} { lappend pads $rect } else { lappend straps $rect }
        }
      }
    }
  }
  return [list $straps $pads]
}

# Rail stacks beside the macro grids
# A macro grid's M8 straps run on to cover the M9 straps that they join, and over a row beside the
# macro its M8 to M9 vias then fall on the rails' own stacks under the same strap. Where the stack's
# M8 pad lies inside the macro strap, the stack ends there and its own M8 to M9 via is taken out.
# Elsewhere the whole stack is taken out if its rail has another one.
set v8_space [expr {round(0.07 * $dbu)}]
set arrays [dict create]
set stack_parts [dict create]
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      set key ""
      if {[$box isVia]} {
        set via [expr {[$box getBlockVia] ne "NULL" ? [$box getBlockVia] : [$box getTechVia]}]
        set height [expr {[$box yMax] - [$box yMin]}]
        if {[$via getTopLayer] eq $m8 || [$via getBottomLayer] ne $m8} {
          if {$height <= $row_height / 2} {
            set key [list $name [expr {round(([$box yMin] + [$box yMax]) / 2.0 / $row_height)}] [expr {([$box xMin] + [$box xMax]) / 2}]]
          }
        } elseif {$height > $row_height / 2} {
          set low [expr {int(floor(([$box yMin] - $v8_space) / double($row_height)))}]
          set high [expr {int(ceil(([$box yMax] + $v8_space) / double($row_height)))}]
          for {set row $low} {$row <= $high} {incr row} {
            dict lappend arrays $row [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        } else {
          set key [list $name [expr {round(([$box yMin] + [$box yMax]) / 2.0 / $row_height)}] [expr {([$box xMin] + [$box xMax]) / 2}]]
        }
      } elseif {[$box getWireShapeType] eq "DRCFILL"} {
        set key [list $name [expr {round(([$box yMin] + [$box yMax]) / 2.0 / $row_height)}] [expr {([$box xMin] + [$box xMax]) / 2}]]
      }
      if {$key ne ""} { dict lappend stack_parts $key $box }
    }
  }
}
set m8_straps [dict create]
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m8 && [$box getWireShapeType] ne "DRCFILL"} {
        dict lappend m8_straps $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
set rail_spans [dict create]
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m2 && [$box getWireShapeType] eq "FOLLOWPIN"} {
        dict lappend rail_spans "$name [expr {round(([$box yMin] + [$box yMax]) / 2.0 / $row_height)}]" [list [$box xMin] [$box xMax]]
      }
    }
  }
}
set removed 0
set dropped 0
set taken_out [dict create]
dict for {key boxes} $stack_parts {
  lassign $key name row x
  if {![dict exists $arrays $row]} continue
  set top ""
  set pad ""
  foreach box $boxes {
    if {[$box isVia]} {
      set via [expr {[$box getBlockVia] ne "NULL" ? [$box getBlockVia] : [$box getTechVia]}]
      if {[$via getBottomLayer] eq $m8} { set top $box }
      if {[$via getTopLayer] eq $m8} { set pad $box }
    }
  }
  if {$top eq ""} continue
  set hit 0
  foreach array [dict get $arrays $row] {
    lassign $array ax1 ay1 ax2 ay2
    if {[$top xMax] + $v8_space > $ax1 && [$top xMin] - $v8_space < $ax2 && [$top yMax] + $v8_space > $ay1 && [$top yMin] - $v8_space < $ay2} {
      set hit 1
      break
    }
  }
  if {!$hit || $pad eq ""} continue
  set inside 0
  foreach strap [expr {[dict exists $m8_straps $name] ? [dict get $m8_straps $name] : {}}] {
    lassign $strap sx1 sy1 sx2 sy2
    if {[$pad xMin] >= $sx1 && [$pad xMax] <= $sx2 && [$pad yMin] >= $sy1 && [$pad yMax] <= $sy2} {
      set inside 1
      break
    }
  }
  if {$inside} {
    odb::dbSBox_destroy $top
    incr removed
    continue
  }
  # Otherwise the whole stack goes, where its rail has another stack to keep it fed
  set others 0
  foreach rail [expr {[dict exists $rail_spans "$name $row"] ? [dict get $rail_spans "$name $row"] : {}}] {
    lassign $rail rx1 rx2
    if {$x < $rx1 || $x > $rx2} continue
    foreach other_key [dict keys $stack_parts [list $name $row *]] {
      set other_x [lindex $other_key 2]
      if {[dict exists $taken_out $other_key]} continue
      # Parts of one stack may differ in centre by a unit or so
      if {abs($other_x - $x) > $dbu && $other_x >= $rx1 && $other_x <= $rx2} { incr others }
    }
  }
  if {$others == 0} continue
  foreach box $boxes { odb::dbSBox_destroy $box }
  dict set taken_out $key 1
  incr dropped
}
puts "pdn: $removed rail stacks end in a macro strap, $dropped taken out"

# Bridges across the seams between SRAMs
lassign [m8_shapes $block $m8] straps pads
set bridges 0
foreach name {VDD VSS} {
  set bands [dict create]
  foreach strap $straps {
    lassign $strap net x1 y1 x2 y2
    if {$net eq $name} { dict lappend bands "$y1 $y2" [list $x1 $x2] }
  }
  set wire [odb::dbSWire_create [$block findNet $name] ROUTED]
  dict for {band spans} $bands {
    lassign $band y1 y2
    set spans [lsort -integer -index 0 $spans]
    for {set i 1} {$i < [llength $spans]} {incr i} {
      set left [lindex $spans [expr {$i - 1}] 1]
      set right [lindex $spans $i 0]
      if {$right <= $left || $right - $left > $seam_max} continue
      set clear 1
      foreach shape $straps space [lrepeat [llength $straps] $wide_space] {
        lassign $shape net bx1 by1 bx2 by2
        if {$net ne $name && $bx2 > $left - $space && $bx1 < $right + $space && $by2 > $y1 - $space && $by1 < $y2 + $space} {
          set clear 0
          break
        }
      }
      foreach shape [expr {$clear ? $pads : {}}] {
        lassign $shape net bx1 by1 bx2 by2
        if {$net ne $name && $bx2 > $left - $pad_space && $bx1 < $right + $pad_space && $by2 > $y1 - $pad_space && $by1 < $y2 + $pad_space} {
          set clear 0
          break
        }
      }
      if {$clear} {
        odb::dbSBox_create $wire $m8 $left $y1 $right $y2 STRIPE
        incr bridges
      }
    }
  }
}
puts "pdn: $bridges M8 bridges between SRAMs"

# Strips over the rails, kept by row so that each rail meets only its neighbours
lassign [m8_shapes $block $m8] straps pads
set near [dict create]
foreach shape $straps {
  lassign $shape net x1 y1 x2 y2
  set low [expr {int(floor(($y1 - $wide_space - $half) / double($row_height)))}]
  set high [expr {int(ceil(($y2 + $wide_space + $half) / double($row_height)))}]
  for {set row $low} {$row <= $high} {incr row} { dict lappend near $row [concat wide $shape] }
}
foreach shape $pads {
  lassign $shape net x1 y1 x2 y2
  set low [expr {int(floor(($y1 - $pad_space - $half) / double($row_height)))}]
  set high [expr {int(ceil(($y2 + $pad_space + $half) / double($row_height)))}]
  for {set row $low} {$row <= $high} {incr row} { dict lappend near $row [concat pad $shape] }
}
set strips 0
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set rails {}
  set stacks [dict create]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [expr {[$box getBlockVia] ne "NULL" ? [$box getBlockVia] : [$box getTechVia]}]
        if {[$via getTopLayer] eq $m8} {
          set row [expr {round(([$box yMin] + [$box yMax]) / 2.0 / $row_height)}]
          dict lappend stacks $row [expr {([$box xMin] + [$box xMax]) / 2}]
        }
      } elseif {[$box getTechLayer] eq $m2 && [$box getWireShapeType] eq "FOLLOWPIN"} {
        lappend rails [list [$box xMin] [$box xMax] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
  }
  set wire [odb::dbSWire_create $net ROUTED]
  foreach rail $rails {
    lassign $rail x1 x2 y
    set row [expr {round($y / double($row_height))}]
    set pieces [list [list [expr {max($x1 - $reach, $core_x1)}] [expr {min($x2 + $reach, $core_x2)}]]]
    foreach shape [expr {[dict exists $near $row] ? [dict get $near $row] : {}}] {
      lassign $shape kind other kx1 ky1 kx2 ky2
      if {$kind eq "wide"} {
        # A strip wholly inside a strap of its net merges into it; one that overlaps only in part would
        # widen the strap towards its neighbours
        if {$other eq $name && $y - $half >= $ky1 && $y + $half <= $ky2} continue
        set space [expr {$ky2 - $ky1 >= $wide_min ? $wide_space : $narrow_space}]
        if {$y - $half >= $ky2 + $space || $y + $half <= $ky1 - $space} continue
        set kx1 [expr {$kx1 - $end_space}]
        set kx2 [expr {$kx2 + $end_space}]
      } else {
        if {$other eq $name} continue
        # A rail stack's pad is short, so it keeps a little more room than a pad as tall as a strip
        set space [expr {$ky2 - $ky1 >= 2 * $half ? $narrow_space : $pad_space}]
        if {$y - $half >= $ky2 + $space || $y + $half <= $ky1 - $space} continue
        set kx1 [expr {$kx1 - $space}]
        set kx2 [expr {$kx2 + $space}]
      }
      set cut {}
      foreach piece $pieces {
        lassign $piece p1 p2
        if {$kx2 <= $p1 || $kx1 >= $p2} { lappend cut $piece; continue }
        if {$kx1 > $p1} { lappend cut [list $p1 $kx1] }
        if {$kx2 < $p2} { lappend cut [list $kx2 $p2] }
      }
      set pieces $cut
    }
    # A strip that meets none of its rail's stacks would float
    foreach piece $pieces {
      lassign $piece p1 p2
      set joined 0
      foreach x [expr {[dict exists $stacks $row] ? [dict get $stacks $row] : {}}] {
        if {$x > $p1 && $x < $p2} { set joined 1; break }
      }
      if {!$joined} continue
      odb::dbSBox_create $wire $m8 $p1 [expr {$y - $half}] $p2 [expr {$y + $half}] STRIPE
      incr strips
    }
  }
}
puts "pdn: $strips M8 strips over the rails"

# Full V8 rows under the M9 straps
# A rail stack is four cuts wide to keep its M6 and M7 pads narrow, but its V8 joins two layers that
# carry power only, so where a strip runs under a strap of its net the V8 row spans the strap.
set m9 [$tech findLayer M9]
set cut [expr {round(0.04 * $dbu)}]
set cut_pitch [expr {round(0.114 * $dbu)}]
proc v8_row {block tech count cut spacing} {
  set name "v8_row_$count"
  set via [$block findVia $name]
  if {$via ne "NULL"} { return $via }
  set via [odb::dbVia_create $block $name]
  set params [odb::dbViaParams]
  $params setBottomLayer [$tech findLayer M8]
  $params setCutLayer [$tech findLayer V8]
  $params setTopLayer [$tech findLayer M9]
  $params setXCutSize $cut
  $params setYCutSize $cut
  $params setXCutSpacing $spacing
  $params setYCutSpacing $spacing
  $params setNumCutRows 1
  $params setNumCutCols $count
  $via setViaParams $params
  return $via
}

# Every V8 cut on the die, by row, so that a wider row keeps its spacing to a macro's via arrays
set v8_boxes [dict create]
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set via [expr {[$box getBlockVia] ne "NULL" ? [$box getBlockVia] : [$box getTechVia]}]
      if {[$via getBottomLayer] ne $m8} continue
      set low [expr {int(floor(([$box yMin] - $v8_space) / double($row_height)))}]
      set high [expr {int(ceil(([$box yMax] + $v8_space) / double($row_height)))}]
      for {set row $low} {$row <= $high} {incr row} {
        dict lappend v8_boxes $row [list $box [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
set widened 0
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set straps {}
  set strip_boxes {}
  set stack_vias {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [expr {[$box getBlockVia] ne "NULL" ? [$box getBlockVia] : [$box getTechVia]}]
        if {[$via getBottomLayer] eq $m8 && [$box yMax] - [$box yMin] <= $row_height / 2} { lappend stack_vias $box }
      } elseif {[$box getTechLayer] eq $m9} {
        lappend straps [list [$box xMin] [$box xMax]]
      } elseif {[$box getTechLayer] eq $m8 && [$box yMax] - [$box yMin] == 2 * $half} {
        lappend strip_boxes [list [$box xMin] [$box xMax] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
  }
  set wire [odb::dbSWire_create $net ROUTED]
  foreach box $stack_vias {
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set strap ""
    foreach candidate $straps {
      if {$x > [lindex $candidate 0] && $x < [lindex $candidate 1]} { set strap $candidate; break }
    }
    set strip ""
    foreach candidate $strip_boxes {
      lassign $candidate sx1 sx2 sy
      if {$sy == $y && $x > $sx1 && $x < $sx2} { set strip $candidate; break }
    }
    if {$strap eq "" || $strip eq ""} continue
    set left [expr {max([lindex $strap 0], [lindex $strip 0])}]
    set right [expr {min([lindex $strap 1], [lindex $strip 1])}]
    set row [expr {round($y / double($row_height))}]
    foreach other [expr {[dict exists $v8_boxes $row] ? [dict get $v8_boxes $row] : {}}] {
      lassign $other other_box ox1 oy1 ox2 oy2
      if {$other_box eq $box} continue
      if {$oy1 >= $y + $cut / 2 + $v8_space || $oy2 <= $y - $cut / 2 - $v8_space} continue
      if {$ox2 <= $x} {
        set left [expr {max($left, $ox2 + $v8_space)}]
      } elseif {$ox1 >= $x} {
        set right [expr {min($right, $ox1 - $v8_space)}]
      }
    }
    set count [expr {($right - $left - $cut) / $cut_pitch + 1}]
    if {$count <= 4} continue
    set centre [expr {($left + $right) / 2}]
    odb::dbSBox_destroy $box
    odb::dbSBox_create $wire [v8_row $block $tech $count $cut [expr {$cut_pitch - $cut}]] $centre $y STRIPE
    incr widened
  }
}
puts "pdn: $widened rail stacks with a full V8 row"

check_power_grid -net VDD
check_power_grid -net VSS

save_stage 4_pdn
