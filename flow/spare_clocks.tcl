# Spare flops on the built clock tree

# Hang each spare flop whose clock pin is open on the leaf net of the nearest flop that the root reaches through buffers
# alone, so that no spare sits behind a clock gate or an inverted branch. Clock gates are no guide: the tree builder
# hangs them early, and a spare beside one took 119 ps of skew.
proc hang_spare_flops {block root_net prefix} {
  set sinks {}
  set seen [dict create]
  set queue [list $root_net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[regexp {^BUF} [$master getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
        }
      } elseif {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]] && $net ne $root_net
                && ![string match $prefix* [$inst getName]]} {
        lappend sinks [list {*}[$inst getLocation] $net]
      }
    }
  }
  if {![llength $sinks]} { error "spares: no flop on a buffered leaf of [$root_net getName]" }

  set hung 0
  set farthest 0
  foreach inst [$block getInsts] {
    if {![string match $prefix* [$inst getName]] || ![[$inst getMaster] isSequential]} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm getNet] ne "NULL"} continue
      lassign [$inst getLocation] x y
      set best ""
      foreach sink $sinks {
        lassign $sink sink_x sink_y net
        set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
        if {$best eq "" || $distance < $best} {
          set best $distance
          set leaf $net
        }
      }
      $iterm connect $leaf
      set farthest [expr {max($farthest, $best)}]
      incr hung
    }
  }
  puts [format "spares: %d spare flops hung on the tree of %s, at most %.1f um from a flop of their leaf" \
    $hung [$root_net getName] [ord::dbu_to_microns $farthest]]
}
