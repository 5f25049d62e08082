# Top global placement with each unit in a region

source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_PLAN_TCL)
set block [ord::get_db_block]

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_wire_rc -clock -layer M5

# Create a region and a group for each unit of the plan
set groups [dict create]
set stages {}
foreach entry $unit_regions {
  lassign $entry name patterns drives kind boxes
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    odb::dbBox_create $region {*}[lmap value $box {ord::microns_to_dbu $value}]
  }
  dict set groups $name [odb::dbGroup_create $region $name]
  if {$kind eq "registers"} { lappend stages $name }
}

# Find the registers that drive a block's inputs through buffers, such as the TX flops at the PHY, whose names follow
# the framer's RTL
set region_of [dict create]
foreach entry $unit_regions {
  lassign $entry name patterns drives
  if {$drives eq ""} continue
  set target [$block findInst $drives]
  if {$target eq "NULL"} { error "regions: no instance $drives for region $name" }
  foreach iterm [$target getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set driver [[$iterm getNet] getFirstOutput]
    while {$driver ne "NULL" && [regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
      set net [[[$driver getInst] findITerm A] getNet]
      set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    }
    if {$driver ne "NULL" && [[[$driver getInst] getMaster] isSequential]} {
      dict set region_of [[$driver getInst] getName] $name
    }
  }
}

# Find every other register's region by its instance name, in the first region with a pattern that matches
proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [dict exists $region_of [$inst getName]]} continue
  foreach entry $unit_regions {
    lassign $entry name patterns
    if {[matches [$inst getName] $patterns]} {
      dict set region_of [$inst getName] $name
      break
    }
  }
}

# Regions of the registers in a cell's fan-out or fan-in, through logic; a block's pin or a port counts as a pin
proc cone_regions {inst forward} {
  global region_of cone_memo
  set key [$inst getName],$forward
  if {[info exists cone_memo($key)]} { return $cone_memo($key) }
  set cone_memo($key) {}
  set found [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] != $forward || $net eq "NULL" || [$net isSpecial]} continue
    if {[llength [$net getBTerms]]} { dict set found pin 1 }
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] == $forward} continue
      set cell [$other getInst]
      if {[[$cell getMaster] isBlock]} {
        dict set found pin 1
      } elseif {[[$cell getMaster] isSequential]} {
        dict set found [expr {[dict exists $region_of [$cell getName]] ? [dict get $region_of [$cell getName]] : "free"}] 1
      } else {
        foreach name [cone_regions $cell $forward] { dict set found $name 1 }
      }
    }
  }
  set cone_memo($key) [dict keys $found]
  return $cone_memo($key)
}

proc units_only {names} {
  global stages
  set units {}
  foreach name $names {
    if {$name ni $stages && $name ni {pin free}} { lappend units $name }
  }
  return $units
}

# Put logic that feeds the registers of one unit alone with that unit. Logic that also feeds pins, register stages or
# other units goes with the one unit that feeds it, else with the one unit that it feeds, and the rest stays free.
# The read side of the deframer's queue thus stays with the deframer, not with the spine stage that it feeds.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] || [$master getType] ne "CORE" || [$inst isFixed]} continue
  set fanout [cone_regions $inst 1]
  set names [units_only $fanout]
  if {[llength $fanout] != 1 || [llength $names] != 1} {
    set sources [units_only [cone_regions $inst 0]]
    if {[llength $sources] == 1 || [llength $names] != 1} { set names $sources }
  }
  if {[llength $names] == 1} { dict set region_of [$inst getName] $names }
}

# Fill the groups and report each region's share of its boxes; a region without registers means a unit was renamed
dict for {name region} $region_of {
  [dict get $groups $region] addInst [$block findInst $name]
}
foreach entry $unit_regions {
  lassign $entry name patterns drives kind boxes
  set box_area 0.0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set box_area [expr {$box_area + ($x1 - $x0) * ($y1 - $y0)}]
  }
  set registers 0
  set area 0.0
  foreach inst [[dict get $groups $name] getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential]} { incr registers }
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  puts [format "regions: %s: %d registers, %d cells, %.0f of %.0f um2 (%.0f%%)" $name $registers \
    [llength [[dict get $groups $name] getInsts]] $area $box_area [expr {100.0 * $area / $box_area}]]
  if {$registers == 0} { error "regions: no register for region $name ($patterns)" }
}
puts "regions: [dict size $region_of] cells in regions"

# Cap the density at the spine foot's corners
set sparse {}
foreach box $foot_corners {
  lappend sparse [create_blockage -region $box -max_density $foot_density]
}

global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

# Drop the regions once they have placed their groups, because the legalizer keeps every other cell out of them, and
# the buffers of the later repairs and of the clock tree join no group. Drop the density caps too, because the
# placement check fails on the fixed taps under them.
foreach region [$block getRegions] {
  foreach group [$region getGroups] { odb::dbGroup_destroy $group }
  odb::dbRegion_destroy $region
}
foreach blockage $sparse {
  odb::dbBlockage_destroy $blockage
}

write_stage 4_global_place

# List the registers of each clock for the scan order
set listing [open $::env(FLOW_OUT)/registers_by_clock.txt w]
foreach clock [all_clocks] {
  foreach cell [all_registers -clock $clock -cells] {
    puts $listing "[get_name $clock] [get_full_name $cell]"
  }
}
close $listing
