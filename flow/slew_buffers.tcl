# Slew buffers halfway along long nets

set block [ord::get_db_block]

# Find the signal nets whose slew passes slew_target at any load
set slow_nets [dict create]
foreach pin [get_pins -hierarchical * -filter "direction == input"] {
  if {[get_property $pin slew_max] <= $slew_target} continue
  set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
  dict set slow_nets [$net getName] $net
}

# Keep the new buffers out of the blocks and their keep-out ring
set block_boxes {}
set keep_out [expr {round($::env(TOP_BLOCK_KEEP_OUT) * [$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set box [$inst getBBox]
  lappend block_boxes [list [expr {[$box xMin] - $keep_out}] [expr {[$box yMin] - $keep_out}] \
    [expr {[$box xMax] + $keep_out}] [expr {[$box yMax] + $keep_out}]]
}

# Buffer each such net halfway along the shortest path from its driver to the middle of its loads.
# These nets detour round the blocks, so their wires carry more resistance than the repairs before routing saw.
set micron [$block getDbUnitsPerMicron]
dict for {name net} $slow_nets {
  set driver {}
  set load_x 0.0
  set load_y 0.0
  set loads 0
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} { error "slew: no location for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
    if {[$iterm isOutputSignal]} {
      set driver [list $x $y]
    } else {
      set load_x [expr {$load_x + $x}]
      set load_y [expr {$load_y + $y}]
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$bterm getIoType] eq "INPUT"} {
      set driver [list $x $y]
    } else {
      set load_x [expr {$load_x + $x}]
      set load_y [expr {$load_y + $y}]
      incr loads
    }
  }
  if {$driver eq {} || $loads == 0} { error "slew: net $name has no driver or no load" }
  lassign $driver driver_x driver_y
  set load_x [expr {$load_x / $loads}]
  set load_y [expr {$load_y / $loads}]
  set path [list [list $driver_x $driver_y] [list $load_x $load_y]]

  # Lead a path whose middle falls in a block's ring round the ring's corner that keeps it shortest
  set middle_x [expr {($driver_x + $load_x) / 2}]
  set middle_y [expr {($driver_y + $load_y) / 2}]
  foreach box $block_boxes {
    lassign $box xl yl xh yh
    if {$middle_x <= $xl || $middle_x >= $xh || $middle_y <= $yl || $middle_y >= $yh} continue
    set corners {}
    foreach {corner_x corner_y} [list $xl $yl $xl $yh $xh $yl $xh $yh] {
      set length [expr {abs($driver_x - $corner_x) + abs($driver_y - $corner_y) + abs($corner_x - $load_x) + abs($corner_y - $load_y)}]
      lappend corners [list $length $corner_x $corner_y]
    }
    lassign [lindex [lsort -real -index 0 $corners] 0] length corner_x corner_y
    set path [list [list $driver_x $driver_y] [list $corner_x $corner_y] [list $load_x $load_y]]
  }

  # Walk half the path's length
  set total 0.0
  foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
    set total [expr {$total + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  }
  set left [expr {$total / 2}]
  foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
    lassign $from from_x from_y
    lassign $to to_x to_y
    set leg [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
    if {$left <= $leg || $to eq [lindex $path end]} {
      set fraction [expr {$leg > 0 ? min(1.0, $left / $leg) : 0.0}]
      set x [expr {round($from_x + $fraction * ($to_x - $from_x))}]
      set y [expr {round($from_y + $fraction * ($to_y - $from_y))}]
      break
    }
    set left [expr {$left - $leg}]
  }

  # Move a point that is still inside a block's ring out to the ring's nearest side
  foreach box $block_boxes {
    lassign $box xl yl xh yh
    if {$x <= $xl || $x >= $xh || $y <= $yl || $y >= $yh} continue
    set sides [list [list [expr {$x - $xl}] $xl $y] [list [expr {$xh - $x}] $xh $y] \
      [list [expr {$y - $yl}] $x $yl] [list [expr {$yh - $y}] $x $yh]]
    lassign [lindex [lsort -real -index 0 $sides] 0] distance x y
  }
  insert_buffer -net $name -buffer_cell $::env(TOP_SLEW_BUFFER) -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
    -buffer_name slew_buffer -net_name slew_net
}
puts "slew: [dict size $slow_nets] nets over $slew_target ps buffered halfway"
