# Rising-edge clock arrival at the registers, the port registers and the SRAMs, by clock

# Registers next to a port, through buffers and inverters
proc repeater {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc registers_behind {net direction {depth 0}} {
  set found {}
  if {$depth > 8} {
    return $found
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {($direction eq "in") == [$iterm isOutputSignal]} continue
    if {[[$inst getMaster] isSequential]} {
      lappend found $inst
    } elseif {[repeater $inst]} {
      foreach other [$inst getITerms] {
        if {[$other getSigType] ni {SIGNAL CLOCK} || [$other isOutputSignal] == ($direction eq "out")} continue
        if {[$other getNet] ne "NULL"} {
          lappend found {*}[registers_behind [$other getNet] $direction [expr {$depth + 1}]]
        }
      }
    }
  }
  return $found
}

proc port_register_pins {patterns} {
  set names {}
  foreach term [[ord::get_db_block] getBTerms] {
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern [$term getName]]} {
        set matched 1
      }
    }
    if {!$matched || [$term getNet] eq "NULL"} continue
    set direction [expr {[$term getIoType] eq "INPUT" ? "in" : "out"}]
    foreach inst [registers_behind [$term getNet] $direction] {
      dict set names [$inst getName] 1
    }
  }
  set pins {}
  foreach name [dict keys $names] {
    lappend pins {*}[get_pins -quiet -of_objects [get_cells $name] -filter "is_register_clock == 1"]
  }
  return $pins
}

proc arrival_summary {label pins {mean ""}} {
  set times {}
  foreach pin $pins {
    set time [get_property $pin arrival_max_rise]
    if {$time ne "" && $time ne "INF" && $time ne "-INF"} {
      lappend times $time
    }
  }
  if {![llength $times]} {
    puts [format "  %-22s none" $label]
    return ""
  }
  set average [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
  set line [format "  %-22s %6d pins  mean %6.1f  min %6.1f  max %6.1f" $label [llength $times] $average \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  if {$mean ne ""} {
    set spread [tcl::mathfunc::max {*}[lmap time $times { expr {abs($time - $mean)} }]]
    append line [format "  off mean %5.1f" $spread]
  }
  puts $line
  return $average
}

proc report_clock_arrivals {} {
  set port_registers [port_register_pins {ms_* vl_*}]
  foreach clock {mesh_clk fab_clk} {
    set registers {}
    set macros {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      if {![get_property [get_cells -of_objects $pin] is_macro]} {
        lappend registers $pin
      }
    }
    foreach cell [get_cells -hierarchical *u_macro] {
      foreach pin [get_pins -of_objects $cell -filter "is_clock == 1"] {
        lappend macros $pin
      }
    }
    puts "clock $clock arrival (ps):"
    set mean [arrival_summary registers $registers]
    if {$clock eq "mesh_clk"} {
      arrival_summary "port registers" $port_registers $mean
      arrival_summary SRAMs $macros $mean
    }
  }
}
