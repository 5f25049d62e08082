# Top clock trunk, register tree, timing and hold repair

# Build the tree at the slow corner and repair hold at both
set ::env(FLOW_CORNER) $::env(TOP_CTS_CORNERS)
source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/spare_clocks.tcl
set block [ord::get_db_block]

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_wire_rc -clock -layer M5

# Read a hardened block's clock latency, {min max} in ps, from its Liberty view, at the sharpest edge its tables hold
proc block_clock_latency {path} {
  set text [open $path]
  set content [read $text]
  close $text
  set scale 1.0
  if {[regexp {time_unit\s*:\s*"1ns"} $content]} { set scale 1000.0 }
  set latency {}
  foreach kind {min max} {
    set pattern [format {timing_type\s*:\s*%s_clock_tree_path\s*;\s*cell_rise\([^)]*\)\s*\{[^\}]*?values\(\s*"\s*([-0-9.eE]+)} $kind]
    if {![regexp $pattern $content -> value]} {
      error "cts: no ${kind}_clock_tree_path in $path"
    }
    lappend latency [expr {$value * $scale}]
  }
  return $latency
}

# Balance against the partition's registers, at the late latency that its view gives; the early one is its memories', hung ahead
set part_lib [lsearch -inline -glob $::env(FLOW_MACRO_LIBS) */$::env(TOP_PART)_ss.lib]
lassign [block_clock_latency $part_lib] part_early part_late
if {$part_late <= 0} { error "cts: $part_lib gives the partition's tree no latency" }
puts "cts: partition clock latency $part_early to $part_late ps from $part_lib"

# Find the root net at the PHY's clock pin, the partitions' clock pins and the top's own sinks
set phy [$block findInst $::env(TOP_CLOCK_ROOT_INST)]
set root_net [[$phy findITerm $::env(TOP_CLOCK_ROOT_PIN)] getNet]
set part_pins {}
set top_sinks {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  set inst [$iterm getInst]
  set name [$inst getName]/[[$iterm getMTerm] getName]
  if {[[$inst getMaster] getName] eq $::env(TOP_PART)} { lappend part_pins $name } else { lappend top_sinks $name }
}
if {[llength $part_pins] != 4} { error "cts: [llength $part_pins] partition clock pins on [$root_net getName], 4 expected" }
puts "cts: [llength $top_sinks] top sinks and [llength $part_pins] partition clock pins on [$root_net getName]"

# Place the trunk: from the PHY's clock pin across the bottom band to the spine, then up to the middle of the partitions' clock pins
proc pin_xy {block name} {
  set slash [string last / $name]
  lassign [[[$block findInst [string range $name 0 [expr {$slash - 1}]]] findITerm [string range $name [expr {$slash + 1}] end]] getAvgXY] ok x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
set step $::env(TOP_TRUNK_STEP)
lassign [pin_xy $block [$phy getName]/$::env(TOP_CLOCK_ROOT_PIN)] root_x root_y
set spine_x 0.0
set lower_y 1e9
set upper_y -1e9
foreach pin $part_pins {
  lassign [pin_xy $block $pin] x y
  set spine_x [expr {$spine_x + $x / 4.0}]
  set lower_y [expr {min($lower_y, $y)}]
  set upper_y [expr {max($upper_y, $y)}]
}
set centre_y [expr {($lower_y + $upper_y) / 2.0}]
set trunk [list [list $spine_x $root_y]]
set count [expr {max(1, int(ceil(($centre_y - $root_y) / $step)))}]
for {set i 1} {$i <= $count} {incr i} {
  lappend trunk [list $spine_x [expr {$root_y + ($centre_y - $root_y) * $i / $count}]]
}

# Insert the trunk's buffers from the root outwards; the first takes every load, and the later ones leave the top's
# own sinks at the foot of the spine, because most of them sit below the middle and a root at the middle clocked them
# some 40 ps later, which the balance passed on to the partitions (insertion 608.7 ps against 600 at commit c1f1a13)
set own_sinks [dict create]
foreach pin $top_sinks { dict set own_sinks $pin 1 }
set trunk_cells {}
set net $root_net
foreach point $trunk {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    if {[llength $trunk_cells] && [dict exists $own_sinks $name]} continue
    lappend loads $name
  }
  set cell [insert_buffer -buffer_cell $::env(TOP_TRUNK_BUFFER) -load_pins $loads -location $point \
    -buffer_name clk_trunk -net_name clk_trunk]
  set inst [$block findInst [get_full_name $cell]]
  lappend trunk_cells $inst
  set net [[$inst findITerm Y] getNet]
}
puts "cts: trunk of [llength $trunk_cells] buffers from ($root_x, $root_y) to ($spine_x, $centre_y)"

# Branch from the middle down and up to a tap between each row's two clock pins, with as many buffers each way
set branch_count [expr {max(1, int(ceil(($centre_y - $lower_y) / $step)))}]
set taps {}
foreach {name tap_y} [list lower $lower_y upper $upper_y] {
  set pins {}
  foreach pin $part_pins {
    lassign [pin_xy $block $pin] x y
    if {abs($y - $tap_y) < 1.0} { lappend pins $pin }
  }
  if {[llength $pins] != 2} { error "cts: [llength $pins] partition clock pins in the $name row, 2 expected" }
  for {set i 1} {$i <= $branch_count} {incr i} {
    set y [expr {$centre_y + ($tap_y - $centre_y) * $i / $branch_count}]
    set cell [insert_buffer -buffer_cell $::env(TOP_TRUNK_BUFFER) -load_pins $pins -location [list $spine_x $y] \
      -buffer_name clk_${name}_tap -net_name clk_${name}_tap]
    lappend trunk_cells [$block findInst [get_full_name $cell]]
  }
  lappend taps $name [[[lindex $trunk_cells end] findITerm Y] getNet]
}

# Route the trunk and the taps on the top layers, whose lower resistance keeps its edges sharp over the long steps
set trunk_nets [list [$root_net getName]]
foreach inst $trunk_cells { lappend trunk_nets [[[$inst findITerm Y] getNet] getName] }
set_net_routing -layers $::env(TOP_TRUNK_LAYERS) $trunk_nets

# Hang the top's own sinks on a root of their own at the foot of the spine, for the tree builder
set cell [insert_buffer -buffer_cell $::env(TOP_TRUNK_BUFFER) -load_pins $top_sinks -location [lindex $trunk 0] \
  -buffer_name clk_top_root -net_name clk_top_root]
set top_root [$block findInst [get_full_name $cell]]
set top_root_net [[$top_root findITerm Y] getNet]
lappend trunk_cells $top_root

# Build the trees behind the clock gates and on the register slave's clock first, then the root's, which then balances
# the gates' delays against its own sinks
set gated_nets {}
foreach inst [$block getInsts] {
  if {[regexp {^ICG} [[$inst getMaster] getName]]} { lappend gated_nets [[[$inst findITerm GCLK] getNet] getName] }
}
clock_tree_synthesis -clk_nets [concat $gated_nets [[[$block findBTerm axi_aclk] getNet] getName]] -buf_list $::env(TOP_CTS_BUFFERS) \
  -root_buf $::env(TOP_TRUNK_BUFFER) -max_skew $::env(TOP_CTS_MAX_SKEW)
clock_tree_synthesis -clk_nets [$top_root_net getName] -buf_list $::env(TOP_CTS_BUFFERS) -root_buf $::env(TOP_TRUNK_BUFFER) \
  -max_skew $::env(TOP_CTS_MAX_SKEW)

# Hang the spare flops on the leaves of the root's tree
hang_spare_flops $block $root_net $::env(SPARE_PREFIX)

# Route the tree's inner nets, between its buffers and gates, on the trunk's layers, because on the lower layers the
# router's detours in the crowded bottom band made the registers there later than the placement estimate
set inner_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getName] in $trunk_nets} continue
  set loads 0
  set inner 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    incr loads
    if {![regexp {^(BUF|ICG)} [[[$iterm getInst] getMaster] getName]]} { set inner 0 }
  }
  if {$loads && $inner} { lappend inner_nets [$net getName] }
}
set_net_routing -layers $::env(TOP_TRUNK_LAYERS) $inner_nets
puts "cts: [llength $inner_nets] inner nets of the trees on $::env(TOP_TRUNK_LAYERS)"
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Put one buffer beside a net's driver, ahead of all its loads
proc delay_net {block net name} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { lappend loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
  }
  set driver [[$net getFirstOutput] getInst]
  lassign [pin_xy $block [$driver getName]/Y] x y
  set cell [insert_buffer -buffer_cell $::env(TOP_TRUNK_BUFFER) -load_pins $loads -location [list $x [expr {$y + 1.0}]] \
    -buffer_name $name -net_name $name]
  return [$block findInst [get_full_name $cell]]
}

# Late arrival of the clock's rising edge at each register clock pin of the top, in ps; a falling-edge register's own edge
# comes half a period later through the same buffers
proc register_arrivals {block clock} {
  set arrivals {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set inst [$block findInst [get_full_name [get_cells -of $pin]]]
    if {[[$inst getMaster] isBlock]} continue
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  return $arrivals
}

# Gap between the partitions' registers, at their pins plus the latency, and the middle of the top's
proc clock_gap {block part_pins part_late} {
  set pins 0.0
  foreach pin $part_pins { set pins [expr {$pins + [get_property [get_pins $pin] arrival_max_rise] / [llength $part_pins]}] }
  set arrivals [register_arrivals $block core_clk]
  set early [tcl::mathfunc::min {*}$arrivals]
  set late [tcl::mathfunc::max {*}$arrivals]
  set gap [expr {$pins + $part_late - ($early + $late) / 2.0}]
  puts [format "cts: partition pins at %.1f ps, so their registers near %.1f; top registers %.1f to %.1f; gap %.1f ps" \
    $pins [expr {$pins + $part_late}] $early $late $gap]
  return $gap
}

# Delay the earlier level's root one buffer at a time until the two levels' middles meet within the tolerance
set gap [clock_gap $block $part_pins $part_late]
for {set round 0} {$round < $::env(TOP_BALANCE_ROUNDS) && abs($gap) > $::env(TOP_BALANCE_TOLERANCE)} {incr round} {
  set added {}
  if {$gap > 0} {
    lappend added [delay_net $block $top_root_net clk_top_delay]
    set top_root_net [[[lindex $added end] findITerm Y] getNet]
  } else {
    foreach {name net} $taps {
      lappend added [delay_net $block $net clk_${name}_delay]
      dict set taps $name [[[lindex $added end] findITerm Y] getNet]
    }
  }
  lappend trunk_cells {*}$added
  estimate_parasitics -placement
  set before $gap
  set gap [clock_gap $block $part_pins $part_late]
  if {$gap * $before < 0} break
}

# Keep the trunk and the delays as placed, which the repairs would size and move; the tree below the top's root stays free
foreach inst $trunk_cells {
  set_dont_touch [get_cells [$inst getName]]
  set net [[$inst findITerm Y] getNet]
  if {$net ne $top_root_net} { set_dont_touch [get_nets [$net getName]] }
}

# Put a buffer of its own on each port that meets a gate, a register or a block's pin directly, and keep it through repair
set port_buffers 0
foreach port [get_ports] {
  set name [get_full_name $port]
  if {$name in {axi_aclk scan_en}} continue
  set net [get_nets -of $port]
  set direct 0
  foreach pin [get_pins -quiet -of $net] {
    if {![regexp {^(BUF|INV|HB)} [get_property [get_cells -of $pin] ref_name]]} { set direct 1 }
  }
  if {!$direct} continue
  set buffer [insert_buffer -buffer_cell $::env(PORT_BUFFER) -net $net -buffer_name port_buffer -net_name port_net]
  set_dont_touch $buffer
  incr port_buffers
}
puts "top cts: $port_buffers ports given a buffer"

# Put a buffer at each partition scan output, whose chain-end flop drives the partition's own wire to the pin and
# cannot also take the top's wire within the slew limit
set scan_buffers 0
foreach pin [get_pins -of [get_cells -filter "ref_name == $::env(TOP_PART)" *] -filter "direction == output"] {
  if {![string match scan_out* [get_property $pin lib_pin_name]]} continue
  set loads {}
  foreach load [get_pins -quiet -of [get_nets -of $pin] -filter "direction == input"] { lappend loads [get_full_name $load] }
  foreach port [get_ports -quiet -of [get_nets -of $pin] -filter "direction == output"] { lappend loads [get_full_name $port] }
  if {![llength $loads]} continue
  set buffer [insert_buffer -buffer_cell $::env(TOP_SCAN_BUFFER) -load_pins $loads -location [pin_xy $block [get_full_name $pin]] \
    -buffer_name scan_buffer -net_name scan_net]
  set_dont_touch $buffer
  incr scan_buffers
}
puts "top cts: $scan_buffers partition scan outputs given a buffer"
detailed_placement

# Time the ports against the built tree, then repair
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_design -slew_margin $::env(TOP_SLEW_MARGIN) -cap_margin $::env(TOP_SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN)

# Free the scan enable, so that hold repair sees the shift paths behind clock gates, which the mode's case analysis leaves untimed
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN) -max_buffer_percent 20
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
clock_gap $block $part_pins $part_late

source $::env(FLOW_SCRIPTS)/checks.tcl
write_stage 6_cts
write_verilog $::env(FLOW_OUT)/6_cts.v

# Report timing at both corners and the tree
file mkdir $::env(FLOW_OUT)/reports
set report [open $::env(FLOW_OUT)/reports/cts_timing.txt w]
foreach corner $::env(TOP_CTS_CORNERS) {
  puts $report [format "%s setup worst %.1f total %.1f hold worst %.1f total %.1f" $corner \
    [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
    [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
}
close $report
puts [exec cat $::env(FLOW_OUT)/reports/cts_timing.txt]
report_clock_skew -digits 1
report_clock_latency -digits 1 > $::env(FLOW_OUT)/reports/cts_latency.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $::env(FLOW_OUT)/reports/cts_setup_paths.txt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > $::env(FLOW_OUT)/reports/cts_hold_paths.txt
