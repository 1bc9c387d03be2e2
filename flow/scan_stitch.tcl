# Scan chains stitched by location after the first global placement, sourced by place.tcl

set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)
set chain_limit $::env(SCAN_CHAIN_MAX)

# Clock port behind a clock pin, through clock gates and buffers
proc clock_root {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach term [$net getBTerms] {
      return [$term getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set next ""
    foreach pin {CLK A} {
      set iterm [$driver findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        set next [$iterm getNet]
        break
      }
    }
    if {$next eq ""} {
      return ""
    }
    set net $next
  }
  return ""
}

# Scan flops and their clock ports
set flops {}
set domain_of {}
set domain_size {}
foreach inst [$block getInsts] {
  if {![string match "SDFH*" [[$inst getMaster] getName]]} continue
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {$root eq ""} {
    error "scan: no clock port reaches [$inst getName]"
  }
  lappend flops $inst
  dict set domain_of $inst $root
  dict incr domain_size $root
}

# Every chain starts and ends in the largest domain, so that all scan ports are timed on its clock.
set port_domain [lindex [lsort -stride 2 -index 1 -integer -decreasing $domain_size] 0]
puts "scan: [llength $flops] flops, [join [lmap {root count} $domain_size {string cat $root : $count}] { }], scan ports on $port_domain"

# Location order: columns of the core from west to east, alternately up and down
proc location_order {flops columns} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set column_width [expr {([$core xMax] - [$core xMin]) / double($columns)}]
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set column [expr {min($columns - 1, int(($x - [$core xMin]) / $column_width))}]
    set key [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $key $inst]
  }
  lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $item 2 }
}
set ordered [location_order $flops $chain_count]

# Flops of another clock leave their place in the chain and join as one block at the place of their
# middle flop, so that each such block costs two lockup latches. A block never opens or closes a chain.
proc group_domains {members domain_of port_domain} {
  set own {}
  set others {}
  foreach inst $members {
    set root [dict get $domain_of $inst]
    if {$root eq $port_domain} {
      lappend own $inst
    } else {
      dict lappend others $root [list [llength $own] $inst]
    }
  }
  if {[dict size $others] && [llength $own] < 2} {
    error "scan: a chain holds fewer than two $port_domain flops to start and end on"
  }
  set blocks {}
  dict for {root items} $others {
    set place [lindex $items [expr {[llength $items] / 2}] 0]
    set place [expr {min(max($place, 1), [llength $own] - 1)}]
    lappend blocks [list $place [lmap item $items { lindex $item 1 }]]
  }
  set result {}
  set blocks [lsort -integer -index 0 $blocks]
  set next 0
  foreach block $blocks {
    lassign $block place block_members
    lappend result {*}[lrange $own $next [expr {$place - 1}]] {*}$block_members
    set next $place
  }
  lappend result {*}[lrange $own $next end]
  return $result
}

# A synchronizer's first stage must be followed by a flop of its own clock. A scan_out port or a lockup
# latch behind it would be a load that scan_en does not cut off in the functional mode.
proc first_stage {inst} {
  regexp {_sync\.stage1} [$inst getName]
}
proc settle_first_stages {members domain_of} {
  set count [llength $members]
  for {set index 0} {$index < $count} {incr index} {
    set inst [lindex $members $index]
    set root [dict get $domain_of $inst]
    set last [expr {$index == $count - 1 || [dict get $domain_of [lindex $members [expr {$index + 1}]]] ne $root}]
    if {!$last || ![first_stage $inst]} continue
    set swap $index
    while {$swap > 0 && [dict get $domain_of [lindex $members [expr {$swap - 1}]]] eq $root
           && [first_stage [lindex $members $swap]]} {
      incr swap -1
    }
    if {[first_stage [lindex $members $swap]]} {
      error "scan: no flop of $root can follow the first stage [$inst getName]"
    }
    set moved [lindex $members $swap]
    set members [lreplace $members $swap $swap $inst]
    set members [lreplace $members $index $index $moved]
  }
  return $members
}

proc scan_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

# A port's own net, cut loose from whatever the RTL tied it to
proc port_net {port} {
  set block [ord::get_db_block]
  set term [$block findBTerm $port]
  set net [$term getNet]
  if {$net ne "NULL" && ([llength [$net getBTerms]] > 1 || [$net getName] ne $port)} {
    $term disconnect
    set net [scan_net "${port}_chain"]
    $term connect $net
  } elseif {$net eq "NULL"} {
    set net [scan_net $port]
    $term connect $net
  }
  return $net
}

# Equal shares: the first chains take one flop more while the count does not divide
set total [llength $flops]
set share [expr {$total / $chain_count}]
set longer [expr {$total % $chain_count}]

# The lockup latch is transparent while the launching clock is low: it passes the last bit of the
# launching domain half a cycle after that domain's edge and holds it through the next high phase,
# so the other tree may be late by up to half a shift period. DLL cells are barred from synthesis and
# repair, and dont_touch keeps repair from resizing or removing these.
set lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_R]
set lockups 0
set lengths {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$share + ($chain < $longer)}]
  set members [lrange $ordered $start [expr {$start + $length - 1}]]
  incr start $length
  set members [group_domains $members $domain_of $port_domain]
  set members [settle_first_stages $members $domain_of]

  set previous [port_net "scan_in\[$chain\]"]
  set previous_inst ""
  set segments {}
  foreach inst $members {
    set root [dict get $domain_of $inst]
    if {$previous_inst ne "" && [dict get $domain_of $previous_inst] ne $root} {
      set lockup [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$lockups"]
      [$lockup findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
      [$lockup findITerm D] connect $previous
      set previous [scan_net "[$lockup getName]_q"]
      [$lockup findITerm Q] connect $previous
      $lockup setLocation {*}[$previous_inst getLocation]
      $lockup setPlacementStatus PLACED
      $lockup setDoNotTouch 1
      incr lockups
    }
    if {![llength $segments] || [lindex $segments end 0] ne $root} {
      lappend segments [list $root 0]
    }
    lset segments end 1 [expr {[lindex $segments end 1] + 1}]

    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [scan_net "[$inst getName]_scan"]
      [$inst findITerm QN] connect $previous
    }
    set previous_inst $inst
  }

  set out [$block findBTerm "scan_out\[$chain\]"]
  set old [$out getNet]
  $out disconnect
  $out connect $previous
  # Drop a tie cell that the port alone read
  if {$old ne "NULL" && ![llength [$old getBTerms]]} {
    set loads 0
    set tie ""
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} {
        set tie [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {!$loads} {
      if {$tie ne ""} {
        odb::dbInst_destroy $tie
      }
      odb::dbNet_destroy $old
    }
  }
  lappend lengths [llength $members]
  if {[llength $segments] > 1} {
    puts "scan: chain $chain, [join [lmap segment $segments {join $segment :}] { }]"
  }
}
puts "scan: $chain_count chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops, $lockups lockup latches"

# Longer chains are stitched anyway, so that placement goes on; the floorplan check fails on them.
if {[tcl::mathfunc::max {*}$lengths] > $chain_limit} {
  puts "scan: the longest chain holds [tcl::mathfunc::max {*}$lengths] flops, over the limit of $chain_limit"
}
