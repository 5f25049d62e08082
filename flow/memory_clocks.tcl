# Clock pins hung on the register tree

# Late arrival of the rising clock at a pin in one scene, or an empty string
proc scene_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {[regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { return $late }
  return ""
}

# Collect the nets of the ungated tree below a root net that carry the root's polarity, each with its driver and that driver's late arrival
proc tree_nets {block root scene} {
  set found {}
  set queue [list [list $root 0]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] name inverted
    set queue [lrange $queue 1 end]
    set net [$block findNet $name]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set cell [$iterm getInst]
      set master [[$cell getMaster] getName]
      if {![regexp {^(BUF|INV|CKINV|HB)} $master] || [string match clkmem_* [$cell getName]]} continue
      set flips [expr {$inverted ^ [regexp {^(INV|CKINV)} $master]}]
      foreach output [$cell getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        if {[llength [[$output getNet] getBTerms]]} continue
        set next [[$output getNet] getName]
        if {!$flips} {
          set arrival [scene_arrival [get_pins [$cell getName]/[[$output getMTerm] getName]] $scene]
          if {$arrival ne ""} { lappend found [list $next $output $arrival] }
        }
        lappend queue [list $next $flips]
      }
    }
  }
  return $found
}

# Mean late arrival of the rising clock at register clock pins in one scene, with their count
proc mean_clock_pin_arrival {pins scene} {
  set arrivals {}
  foreach pin $pins {
    set late [scene_arrival $pin $scene]
    if {$late ne ""} { lappend arrivals $late }
  }
  if {![llength $arrivals]} { return "" }
  list [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [llength $arrivals]
}

# Connect a pin to the tree net, within reach of a place, whose driver's arrival lies nearest the target; return that driver
proc hang_clock_pin {block iterm root scene target x y {reach 40.0}} {
  set label [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  set reach_dbu [ord::microns_to_dbu $reach]
  set best ""
  foreach candidate [tree_nets $block $root $scene] {
    lassign $candidate net driver arrival
    lassign [$driver getAvgXY] ok driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$distance > $reach_dbu} continue
    set gap [expr {abs($arrival - $target)}]
    if {$best eq "" || $gap < [lindex $best 0]} { set best [list $gap $net $arrival $distance $driver] }
  }
  if {$best eq ""} { error "clock pins: no tree net within $reach um of $label" }
  lassign $best gap net arrival distance driver
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  $iterm connect [$block findNet $net]
  puts [format "clock pins: %s on %s, driver at %.1f ps, %.1f um away, target %.1f ps at %s" \
    $label $net $arrival [ord::dbu_to_microns $distance] $target $scene]
  return $driver
}

# Drive a clock pin from a buffer of its own whose input is hung on the tree, so that the pin arrives near the wanted time
proc hang_behind_buffer {block iterm root scene wanted cell name reach} {
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  global_connect
  set input [$buffer findITerm A]
  lassign [$iterm getAvgXY] ok x y
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]

  # Place the buffer midway between the chosen driver and the pin, aim the next pass by the delay found behind it, and keep the best pass
  # A pass that arrives late counts three times its miss, because lateness costs hold at the SRAM and earliness only setup.
  set target $wanted
  set best ""
  foreach pass {1 2 3 4} {
    set driver [hang_clock_pin $block $input $root $scene $target $x $y $reach]
    lassign [$driver getAvgXY] ok driver_x driver_y
    set buffer_x [expr {($driver_x + $x) / 2}]
    set buffer_y [expr {($driver_y + $y) / 2}]
    $buffer setLocation $buffer_x $buffer_y
    $buffer setPlacementStatus PLACED
    estimate_parasitics -placement
    set arrival [scene_arrival $pin $scene]
    set net [[$input getNet] getName]
    puts [format "clock pins: %s at %.1f ps at %s, wanted %.1f ps" [get_full_name $pin] $arrival $scene $wanted]
    set miss [expr {$arrival > $wanted ? 3 * ($arrival - $wanted) : $wanted - $arrival}]
    if {$best eq "" || $miss < [lindex $best 0]} { set best [list $miss $net $buffer_x $buffer_y $arrival] }
    set target [expr {$wanted - ($arrival - [scene_arrival [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] $scene])}]
  }
  lassign $best miss net buffer_x buffer_y arrival
  $input disconnect
  $input connect [$block findNet $net]
  $buffer setLocation $buffer_x $buffer_y
  estimate_parasitics -placement
  puts [format "clock pins: %s kept on %s, at %.1f ps against %.1f ps wanted" [get_full_name $pin] $net $arrival $wanted]

  # Add delay buffers beside the pin while it still arrives early, because the tree's nets lie tens of ps apart
  # One buffer behind an SRAM clock pin adds 30 to 40 ps, so each step tries every delay cell and keeps the one that
  # lands nearest the wanted arrival, lateness counting three times as above, and none if the pin as it is lies nearer.
  set feed [$iterm getNet]
  for {set count 1} {$count <= $::env(CTS_MEMORY_DELAYS) && $wanted - $arrival > $::env(CTS_MEMORY_TOLERANCE)} {incr count} {
    set best_cell ""
    set best_miss [expr {$wanted - $arrival}]
    foreach cell $::env(CTS_MEMORY_DELAY_CELLS) {
      set delay [odb::dbInst_create $block [[ord::get_db] findMaster $cell] ${name}_delay$count]
      set delay_net [odb::dbNet_create $block ${name}_delay${count}_clk]
      $delay_net setSigType CLOCK
      $iterm disconnect
      [$delay findITerm A] connect $feed
      [$delay findITerm Y] connect $delay_net
      $iterm connect $delay_net
      $delay setLocation [expr {$x - [ord::microns_to_dbu 2.0]}] $y
      $delay setPlacementStatus PLACED
      global_connect
      estimate_parasitics -placement
      set later [scene_arrival $pin $scene]
      set miss [expr {$later > $wanted ? 3 * ($later - $wanted) : $wanted - $later}]
      puts [format "clock pins: %s at %.1f ps behind %d delay buffers (%s), wanted %.1f ps" [get_full_name $pin] $later $count $cell $wanted]
      if {$miss < $best_miss} {
        set best_cell $cell
        set best_miss $miss
        set best_arrival $later
      }
      $iterm disconnect
      [$delay findITerm A] disconnect
      odb::dbInst_destroy $delay
      odb::dbNet_destroy $delay_net
      $iterm connect $feed
    }
    if {$best_cell eq ""} {
      estimate_parasitics -placement
      break
    }
    set delay [odb::dbInst_create $block [[ord::get_db] findMaster $best_cell] ${name}_delay$count]
    set delay_net [odb::dbNet_create $block ${name}_delay${count}_clk]
    $delay_net setSigType CLOCK
    $iterm disconnect
    [$delay findITerm A] connect $feed
    [$delay findITerm Y] connect $delay_net
    $iterm connect $delay_net
    $delay setLocation [expr {$x - [ord::microns_to_dbu 2.0]}] $y
    $delay setPlacementStatus PLACED
    global_connect
    estimate_parasitics -placement
    set feed $delay_net
    set arrival [scene_arrival $pin $scene]
  }
  puts [format "clock pins: %s at %.1f ps against %.1f ps wanted" [get_full_name $pin] $arrival $wanted]
  return $buffer
}

# Hang one SRAM clock pin the lead ahead of the mean arrival, in one scene, at the registers that launch into its inputs
proc hang_memory_clock {block inst iterm root scene lead cell reach} {
  set name [$inst getName]
  set clock_pin [[$iterm getMTerm] getName]
  set inputs {}
  foreach pin [get_pins $name/*] {
    if {[get_property $pin direction] eq "input" && [get_property $pin name] ne $clock_pin} { lappend inputs $pin }
  }
  set starts {}
  foreach start [get_fanin -to $inputs -startpoints_only] {
    if {![get_property $start is_port]} { lappend starts $start }
  }
  set mean [mean_clock_pin_arrival $starts $scene]
  if {$mean eq ""} { error "memory clocks: no register launches into $name" }
  lassign $mean arrival count
  puts [format "memory clocks: %s/%s has %d input registers at %.1f ps mean at %s" $name $clock_pin $count $arrival $scene]
  set label [regsub -all {[^A-Za-z0-9]+} $name _]
  hang_behind_buffer $block $iterm $root $scene [expr {$arrival - $lead}] $cell clkmem_${label}_$clock_pin $reach
}
