# Clock trees, timing repair against the trees' port budgets, and hold repair at both corners
source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/clock_report.tcl
load_stage $::env(STAGE_IN)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The platform prices clock wires at 51 ohm/um, but the trunks are routed on M5 and above, at 19.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
estimate_parasitics -placement

# A port whose net meets logic gets a buffer of its own, since every port that switches needs a
# buffer or a register at the pin
set buffered 0
foreach term [$block getBTerms] {
  set net [$term getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$term getName] in {mesh_clk fab_clk}} continue
  set input [expr {[$term getIoType] eq "INPUT"}]
  set meets_logic 0
  foreach iterm [$net getITerms] {
    # An output whose register also drives logic shares the port's net with that logic
    if {!$input && ![$iterm isOutputSignal]} {
      set meets_logic 1
      continue
    }
    if {$input == [$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {![$master isSequential] && ![regexp {^(BUF|INV|HB)} [$master getName]]} {
      set meets_logic 1
    }
  }
  if {$meets_logic} {
    set_dont_touch [insert_buffer -buffer_cell $::env(PORT_BUFFER) -net [$net getName] \
      -buffer_name port_buffer -net_name port_net]
    incr buffered
  }
}
puts "cts: $buffered ports buffered"

# The mesh clock enters at the west edge and its tree starts from a buffer at the die centre.
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
insert_buffer -buffer_cell $::env(CLOCK_ROOT_BUFFER) -net mesh_clk -location [list $centre_x $centre_y] \
  -buffer_name mesh_clk_root -net_name mesh_clk_centre
set mesh_root [[lindex [[$block findNet mesh_clk] getITerms] 0] getInst]
detailed_placement
$mesh_root setPlacementStatus FIRM
set_dont_touch [$mesh_root getName]

# Trees below the centre buffer, which stays; the wire from the mesh clock pin gets repeaters
clock_tree_synthesis \
  -root_buf $::env(CLOCK_ROOT_BUFFER) -buf_list $::env(CLOCK_BUFFERS) \
  -max_skew $::env(CLOCK_MAX_SKEW) -max_sink_slew $::env(CLOCK_MAX_SLEW) -apply_ndr none
repair_clock_nets

# The builder takes the SRAM clock pins as sinks of the register trees, so they are balanced with the
# registers around them; pulling them off for the build and hanging them on leaves afterwards came out
# later and slower.
estimate_parasitics -placement
report_clock_arrivals

# Post-tree constraints: port budgets count from the registers' mean arrival from here on
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Timing repair, then hold at both corners
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -recover_power 100
detailed_placement
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(HOLD_SETUP_FLOOR)

# Scan shift holds scan_en high; chains join neighbours, so their hold is repaired with it too.
unset_case_analysis [get_ports scan_en]
set_case_analysis 1 [get_ports scan_en]
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(HOLD_SETUP_FLOOR)
unset_case_analysis [get_ports scan_en]
set_case_analysis 0 [get_ports scan_en]

detailed_placement
check_placement
estimate_parasitics -placement

# Reports
report_clock_arrivals
report_design_area
foreach corner $corners {
  puts "corner $corner: setup [format %.1f [worst_slack -max {*}[corner_option $corner]]] hold [format %.1f [worst_slack -min {*}[corner_option $corner]]]"
}
report_tns
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage 7_cts
