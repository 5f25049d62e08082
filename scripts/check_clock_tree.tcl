# Clock insertion at every sink of one level

set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/load.tcl
set block [ord::get_db_block]
set root_name $::env(CHECK_CLOCK_ROOT)
set hardened [split $::env(CHECK_CLOCK_BLOCKS)]

# Time the tree as built, on the router's extraction of a routed database or on placement estimates before routing;
# the constraints are read again after extraction, as for the timing views
set_propagated_clock [all_clocks]
set parasitics $::env(CHECK_CLOCK_PARASITICS)
if {$parasitics eq "extracted"} {
  if {![design_is_routed]} { error "clock tree: $::env(FLOW_IN) is not routed, so it has nothing to extract" }
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
} elseif {$parasitics eq "placement"} {
  estimate_parasitics -placement
} else {
  error "clock tree: parasitics $parasitics, not extracted or placement"
}
puts "clock tree: $::env(FLOW_IN) at $corner with $parasitics parasitics"

# Find the root, a port of the level or a pin of the PHY
set root [get_ports -quiet $root_name]
if {$root eq ""} { set root [get_pins -quiet $root_name] }
if {$root eq ""} { error "clock tree: no port or pin $root_name" }
set root_net [get_full_name [get_nets -of $root]]
foreach edge {rise fall} {
  set root_arrival($edge) [get_property $root arrival_max_$edge]
  if {$root_arrival($edge) eq "" || abs($root_arrival($edge)) > 1e9} { error "clock tree: no $edge arrival at $root_name" }
}
puts "clock tree: root $root_name on net $root_net, arrival [format %.1f $root_arrival(rise)] ps"

# Judge only the clock that the root carries; registers of other clocks are counted and left out
set clock_name $::env(CHECK_CLOCK_NAME)
if {[get_clocks -quiet $clock_name] eq ""} { error "clock tree: no clock $clock_name" }
proc on_clock {pin clock_name} {
  foreach clock [get_property $pin clocks] {
    if {[get_property $clock full_name] eq $clock_name} { return 1 }
  }
  return 0
}

# Collect register clock pins, then every clocked input of a macro or hardened block; the PHY is the root's source, not a sink
set sinks {}
set seen [dict create]
set registers 0
set other 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set source [expr {[string first [$inst getName]/ $root_name] == 0}]
  foreach pin [get_pins -of [get_cells [$inst getName]]] {
    dict set seen [get_full_name $pin] 1
  }
  if {$source} continue
  set kind [expr {[$master getName] in $hardened ? "block" : "macro"}]
  foreach pin [get_pins -of [get_cells [$inst getName]]] {
    if {[get_property $pin direction] eq "input" && [on_clock $pin $clock_name]} {
      lappend sinks [list $kind rise $pin]
    }
  }
}
foreach pin [all_registers -clock_pins] {
  if {[dict exists $seen [get_full_name $pin]]} continue
  if {![on_clock $pin $clock_name]} {
    incr other
    continue
  }
  set master [get_property [get_cells -of $pin] ref_name]
  set edge [expr {[regexp {^(SDFL|DFFL)} $master] ? "fall" : "rise"}]
  lappend sinks [list register $edge $pin]
  incr registers
}
puts "clock tree: $registers register clock pins and [expr {[llength $sinks] - $registers}] macro and block clock pins of $clock_name, $other register clock pins of other clocks left out"
if {$registers == 0} { error "clock tree: no register clock pin" }

# Count the buffers and inverters between a pin and the root, through clock gates
proc tree_depth {block pin_name root_net} {
  set depth 0
  set at $pin_name
  for {set step 0} {$step < 64} {incr step} {
    set slash [string last / $at]
    set inst [$block findInst [string range $at 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} { return [list -1 unfound] }
    set net [[$inst findITerm [string range $at [expr {$slash + 1}] end]] getNet]
    if {$net eq "NULL"} { return [list -1 unconnected] }
    if {[$net getName] eq $root_net} { return [list $depth root] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return [list -1 port] }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV|CKBUF|HB)} $master]} {
      incr depth
      set input A
    } elseif {[regexp {^ICG} $master]} {
      set input CLK
    } else {
      return [list -1 $master]
    }
    set at [$cell getName]/$input
  }
  return [list -1 loop]
}

# Write each sink's late and early insertion from the root
set report [open $::env(CHECK_CLOCK_REPORT).part w]
puts $report "level $::env(FLOW_TOP)"
puts $report "root $root_name"
puts $report "corner $corner"
puts $report "parasitics $parasitics"
set unknown 0
set flat 0
foreach sink $sinks {
  lassign $sink kind edge pin
  set name [get_full_name $pin]
  set late [get_property $pin arrival_max_$edge]
  set early [get_property $pin arrival_min_$edge]
  if {$late eq "" || $early eq "" || abs($late) > 1e9 || abs($early) > 1e9} {
    incr unknown
    puts $report "unknown $kind $name"
    continue
  }
  lassign [tree_depth $block $name $root_net] depth driver
  if {$depth <= 0} { incr flat }
  puts $report [format "sink %s %s %.1f %.1f %d %s %s" $kind $edge \
    [expr {$late - $root_arrival($edge)}] [expr {$early - $root_arrival($edge)}] $depth $driver $name]
}

# Write the mean late arrival of the registers that launch into each SRAM's inputs, against which its lead is judged
foreach sink $sinks {
  lassign $sink kind edge pin
  if {$kind ne "macro"} continue
  set inst [get_cells -of $pin]
  set inputs {}
  foreach input [get_pins -of $inst] {
    if {[get_property $input direction] eq "input" && ![on_clock $input $clock_name]} { lappend inputs $input }
  }
  set arrivals {}
  foreach start [get_fanin -to $inputs -startpoints_only] {
    if {[get_property $start is_port] || ![on_clock $start $clock_name]} continue
    set late [get_property $start arrival_max_rise]
    if {$late ne "" && abs($late) < 1e9} { lappend arrivals [expr {$late - $root_arrival(rise)}] }
  }
  if {![llength $arrivals]} {
    puts $report "nolaunch [get_full_name $pin]"
    continue
  }
  puts $report [format "launch %s %.1f %d" [get_full_name $pin] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [llength $arrivals]]
}
puts $report "end [llength $sinks]"
close $report
file rename -force $::env(CHECK_CLOCK_REPORT).part $::env(CHECK_CLOCK_REPORT)
puts "clock tree: wrote $::env(CHECK_CLOCK_REPORT)"
puts "clock tree: $unknown sinks without an arrival, $flat sinks with no buffer between them and the root"
report_clock_latency -digits 1
