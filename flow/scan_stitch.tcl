# Scan chains stitched by location after the first global placement, sourced by place.tcl.
# Each clock domain gets chains of its own, so that no chain needs a lockup latch.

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

# Scan flops of each domain
set domains {}
foreach inst [$block getInsts] {
  if {![string match "SDFH*" [[$inst getMaster] getName]]} continue
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {$root eq ""} {
    error "scan: no clock port reaches [$inst getName]"
  }
  dict lappend domains $root $inst
}

# Chains shared out by flop count; the largest domain takes what the others leave
set total 0
set by_size {}
dict for {root flops} $domains {
  incr total [llength $flops]
  lappend by_size [list [llength $flops] $root]
}
set by_size [lsort -integer -index 0 $by_size]
set shares {}
set left $chain_count
foreach item [lrange $by_size 0 end-1] {
  lassign $item count root
  set chains [expr {max(int(ceil(double($count) / $chain_limit)), int(round(double($chain_count) * $count / $total)))}]
  dict set shares $root $chains
  incr left -$chains
}
dict set shares [lindex $by_size end 1] $left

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

set chain 0
set lengths {}
dict for {root chains} $shares {
  set ordered [location_order [dict get $domains $root] $chains]
  set size [expr {int(ceil(double([llength $ordered]) / $chains))}]
  for {set part 0} {$part < $chains} {incr part} {
    set members [lrange $ordered [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
    if {![llength $members]} continue
    # A chain must not end on a synchronizer's first stage.
    if {[string match "*_sync.stage1*" [[lindex $members end] getName]] && [llength $members] > 1} {
      set members [linsert [lrange $members 0 end-2] end [lindex $members end] [lindex $members end-1]]
    }
    set previous [port_net "scan_in\[$chain\]"]
    foreach inst $members {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [scan_net "[$inst getName]_scan"]
        [$inst findITerm QN] connect $previous
      }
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
    lappend lengths "$root:[llength $members]"
    incr chain
  }
}
puts "scan: [llength $lengths] chains, [join $lengths { }]"

# Longer chains are stitched anyway, so that placement goes on; the floorplan check fails on them.
set longest [tcl::mathfunc::max {*}[lmap item $lengths { lindex [split $item :] end }]]
if {$longest > $chain_limit} {
  puts "scan: the longest chain holds $longest flops, over the limit of $chain_limit"
}
