# Spare cells for metal-only ECOs

source $::env(FLOW_SCRIPTS)/load.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set prefix $::env(SPARE_PREFIX)
file mkdir $::env(FLOW_OUT)/reports

# Read the group's kinds: name, master and the tie level of its inputs
set kinds {}
foreach entry $::env(SPARE_CELLS) {
  lassign [split $entry :] kind name level
  set master [$db findMaster $name]
  if {$master eq "NULL" || $level ni {hi lo}} { error "spares: cannot use $entry" }
  lappend kinds $kind $master $level
}
set tie_high [$db findMaster $::env(SPARE_TIE_HIGH)]
set tie_low [$db findMaster $::env(SPARE_TIE_LOW)]
if {$tie_high eq "NULL" || $tie_low eq "NULL"} { error "spares: no tie cells $::env(SPARE_TIE_HIGH) $::env(SPARE_TIE_LOW)" }
foreach inst [$block getInsts] {
  if {[string match $prefix* [$inst getName]]} { error "spares: [$inst getName] is already in the design" }
}

# Order the logic cells in a serpentine of bands about as high as the spacing of the groups over the rows
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
}
set groups $::env(SPARE_GROUPS_$top)
set band [ord::microns_to_dbu [expr {sqrt($row_area / $groups)}]]
set logic {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE" || ![$inst isPlaced]} continue
  lassign [$inst getLocation] x y
  set stripe [expr {$y / $band}]
  lappend logic [list $stripe [expr {$stripe % 2 ? -$x : $x}] $inst]
}
set logic [lsort -integer -index 1 $logic]
set logic [lsort -integer -index 0 $logic]
if {[llength $logic] < $groups} { error "spares: [llength $logic] logic cells for $groups groups" }
puts [format "spares: %d groups over %d logic cells in bands of %.1f um" $groups [llength $logic] [ord::dbu_to_microns $band]]

# Keep every placed cell where it is, so that only the spares move
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getPlacementStatus]
  if {[$inst getPlacementStatus] ni {FIRM COVER}} { $inst setPlacementStatus LOCKED }
}

# Place a group beside every step-th cell of the serpentine, in the group of any fence that holds that cell
# Gates and ties are kept from repair. A flop's clock pin stays open until the tree stage hangs it on a leaf of the built
# tree, because as a sink of the tree builder it moved the partition's tree and its SRAM clock leads.
set step [expr {double([llength $logic]) / $groups}]
set spares {}
for {set group 0} {$group < $groups} {incr group} {
  set seed [lindex $logic [expr {int(($group + 0.5) * $step)}] 2]
  lassign [$seed getLocation] x y
  set fence [$seed getGroup]
  set high [odb::dbNet_create $block ${prefix}hi_$group]
  set low [odb::dbNet_create $block ${prefix}lo_$group]
  set members {}
  foreach {tie kind net} [list $tie_high tiehi $high $tie_low tielo $low] {
    set inst [odb::dbInst_create $block $tie ${prefix}${kind}_$group]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} { $iterm connect $net }
    }
    lappend members $inst
  }
  foreach {kind master level} $kinds {
    set inst [odb::dbInst_create $block $master ${prefix}${kind}_$group]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND CLOCK}} continue
      $iterm connect [expr {$level eq "hi" ? $high : $low}]
    }
    lappend members $inst
  }
  $high setDoNotTouch 1
  $low setDoNotTouch 1
  foreach inst $members {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    if {![[$inst getMaster] isSequential]} { $inst setDoNotTouch 1 }
    if {$fence ne "NULL"} { $fence addInst $inst }
    set x [expr {$x + [[$inst getMaster] getWidth]}]
    lappend spares [list $inst [$inst getLocation]]
  }
}
global_connect

# Legalize the spares around the locked cells, then free the others again
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} { $inst setPlacementStatus [dict get $before $name] }
}
check_placement -verbose

# List the spares with their places and the distance that legalizing moved them
set listing [open $::env(FLOW_OUT)/reports/spares.txt w]
set masters [dict create]
set moved 0
foreach spare $spares {
  lassign $spare inst target
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - [lindex $target 0]) + abs($y - [lindex $target 1])}]
  set moved [expr {max($moved, $distance)}]
  dict incr masters [[$inst getMaster] getName]
  puts $listing [format "%s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
close $listing
dict for {name count} $masters { puts "spares: $count $name" }
puts [format "spares: %d cells, moved at most %.2f um by legalizing" [llength $spares] [ord::dbu_to_microns $moved]]

source $::env(FLOW_SCRIPTS)/checks.tcl
write_stage 5_1_spares
write_verilog $::env(FLOW_OUT)/5_1_spares.v
