# Clock tree, timing and hold repair

source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/memory_clocks.tcl
source $::env(FLOW_SCRIPTS)/spare_clocks.tcl
source $::env(FLOW_SCRIPTS)/report_corners.tcl
set block [ord::get_db_block]
set root [get_full_name [get_nets -of [get_ports clk]]]
file mkdir $::env(FLOW_OUT)/reports

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_wire_rc -clock -layer M5

# Take the SRAMs' clock pins off the root, so that the tree builder leaves them off its macro tree
set memories {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} continue
    lappend memories [list $inst $iterm]
    $iterm disconnect
  }
}
puts "cts: [llength $memories] SRAM clock pins taken off $root"

# Take the forwarded clock's driver off the root too; it is hung on the tree at the link registers' insertion
set forward_port [get_ports $::env(CTS_FORWARDED_CLOCK)]
set forward_driver ""
foreach iterm [[$block findNet [get_full_name [get_nets -of $forward_port]]] getITerms] {
  if {[$iterm isOutputSignal]} { set forward_driver [$iterm getInst] }
}
if {$forward_driver eq "" || ![regexp {^BUF} [[$forward_driver getMaster] getName]]} {
  error "cts: $::env(CTS_FORWARDED_CLOCK) is not driven by a buffer"
}
set forward_input [$forward_driver findITerm A]
$forward_input disconnect

# Build the register tree, then hang the spare flops on its leaves
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
  -max_skew $::env(CTS_MAX_SKEW) -apply_ndr none
hang_spare_flops $block [$block findNet $root] $::env(SPARE_PREFIX)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Hang each SRAM clock pin on the tree, behind a buffer of its own, the lead ahead of the registers that launch into it
# The lead is set at the fast corner, where the SRAMs' hold of 50 ps binds.
foreach memory $memories {
  lassign $memory inst iterm
  hang_memory_clock $block $inst $iterm $root $::env(CTS_MEMORY_SCENE) $::env(CTS_MEMORY_LEAD) \
    $::env(CTS_MEMORY_BUFFER) $::env(CTS_MEMORY_REACH)
}

# Hang the forwarded clock's driver where the port's edge meets the mean insertion of the link registers
set link_ports [get_ports $::env(CTS_LINK_PORTS)]
set link_clock_pins {}
foreach pin [get_fanin -to [get_ports -quiet $link_ports -filter "direction == output"] -startpoints_only] {
  if {![get_property $pin is_port]} { lappend link_clock_pins $pin }
}
foreach pin [get_fanout -from [get_ports -quiet $link_ports -filter "direction == input"] -endpoints_only] {
  if {[get_property $pin is_port]} continue
  foreach clock_pin [get_pins -quiet -of [get_cells -of $pin] -filter "is_register_clock == 1"] { lappend link_clock_pins $clock_pin }
}
lassign [mean_clock_pin_arrival $link_clock_pins $corner] link_arrival link_count
puts [format "cts: %d link register clock pins at %.1f ps mean at %s" $link_count $link_arrival $corner]
lassign [$forward_driver getLocation] forward_x forward_y
set target $link_arrival
foreach pass {1 2} {
  hang_clock_pin $block $forward_input $root $corner $target $forward_x $forward_y
  estimate_parasitics -placement
  set port_arrival [scene_arrival $forward_port $corner]
  puts [format "cts: %s at %.1f ps, link registers at %.1f ps at %s" $::env(CTS_FORWARDED_CLOCK) $port_arrival $link_arrival $corner]
  set target [expr {$target - ($port_arrival - $link_arrival)}]
}

# Put a buffer of its own on each input port that meets gates or flops directly, and keep it through repair
# A flop's D counts too, because sign-off fails a port that reaches one with no buffer between.
set port_buffers 0
foreach port [get_ports -filter "direction == input"] {
  set name [get_full_name $port]
  if {$name in {clk scan_en}} continue
  set net [get_nets -of $port]
  set direct 0
  foreach pin [get_pins -quiet -of $net -filter "direction == input"] {
    if {![regexp {^(BUF|INV|HB)} [get_property [get_cells -of $pin] ref_name]]} { set direct 1 }
  }
  if {!$direct} continue
  set buffer [insert_buffer -buffer_cell $::env(PORT_BUFFER) -net $net -buffer_name port_buffer -net_name port_net]
  set_dont_touch $buffer
  incr port_buffers
}
puts "cts: $port_buffers input ports given a buffer"

# Put a buffer before each output port whose net also feeds gates, as a chain-end flop's net can
set output_buffers 0
foreach port [get_ports -filter "direction == output"] {
  set net [get_nets -of $port]
  if {![llength [get_pins -quiet -of $net -filter "direction == input"]]} continue
  set buffer [insert_buffer -buffer_cell $::env(PORT_BUFFER) -load_pins [list [get_full_name $port]] \
    -buffer_name port_buffer -net_name port_net]
  set_dont_touch $buffer
  incr output_buffers
}
puts "cts: $output_buffers output ports given a buffer"
detailed_placement

# Time the ports against the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_corners $::env(FLOW_OUT)/reports/cts_built.txt

# Free the scan enable, so that repair sees the shift paths that the mode's case analysis hides
unset_case_analysis [get_ports scan_en]

# Repair slew and load, setup, then hold at both corners
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_buffering

# Bar the shortest delay cells from hold repair, which would otherwise take several of them an end
set_dont_use $::env(HOLD_DONT_USE)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -hold_missed_only -max_buffer_percent 20
unset_dont_use $::env(HOLD_DONT_USE)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

source $::env(FLOW_SCRIPTS)/checks.tcl
write_stage 6_cts

# Report timing at both corners and the tree in the mode's own constraints
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_corners $::env(FLOW_OUT)/reports/cts_timing.txt
report_clock_skew -digits 1
report_clock_latency -digits 1
report_cell_usage
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $::env(FLOW_OUT)/reports/cts_setup_paths.txt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > $::env(FLOW_OUT)/reports/cts_hold_paths.txt
