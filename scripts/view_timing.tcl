# View-based timing of the routed top

set top $::env(VIEW_TOP)
set block $::env(VIEW_BLOCK)
set block_instances $::env(VIEW_BLOCK_INSTANCES)
set corner $::env(VIEW_CORNER)
set path_count $::env(VIEW_PATHS)
set_thread_count $::env(VIEW_THREADS)

proc fail {text} {
  puts "view timing: $text"
  exit 1
}

# Check every input before reading any
set netlist $::env(VIEW_NETLIST)
set spef $::env(VIEW_SPEF)
set sdc $::env(VIEW_SDC)
set block_lib $::env(VIEW_BLOCK_LIB)
set libraries [concat $::env(VIEW_CELL_LIBS) $::env(VIEW_MACRO_LIBS) $block_lib]
set missing {}
foreach file [concat $netlist $libraries $::env(VIEW_CELL_LEFS) $sdc $spef] {
  if {![file readable $file] || [file size $file] == 0} { lappend missing $file }
}
if {[llength $missing]} { fail "missing or empty [join $missing {, }]" }

# Read the corner's cells first, so that their units hold, and the block's view last
foreach library $libraries {
  read_liberty $library
}
if {[get_lib_cells -quiet */$block] eq ""} { fail "$block_lib holds no cell $block" }

# Take the kit's taps, fillers and decaps from its LEF, which have a layout and no timing
set physical_only {}
foreach lef $::env(VIEW_CELL_LEFS) {
  set lef_file [open $lef]
  set master ""
  foreach line [split [read $lef_file] \n] {
    if {[regexp {^MACRO\s+(\S+)} $line -> master]} continue
    if {$master ne "" && [regexp {^\s*CLASS\s+CORE\s+(SPACER|WELLTAP|ENDCAP)} $line]} { lappend physical_only $master }
  }
  close $lef_file
}
if {[llength $physical_only] == 0} { fail "no tap or filler cell in $::env(VIEW_CELL_LEFS)" }

# Link the top alone, so that every copy of the block is its timing view
read_verilog $netlist
if {![link_design $top]} { fail "$top does not link" }
set leaf_count 0
set physical_count 0
set unlinked {}
foreach cell [get_cells -hierarchical -quiet -filter "is_hierarchical == false" *] {
  if {[get_property $cell liberty_cell] ne "NULL"} {
    incr leaf_count
  } elseif {[get_property $cell ref_name] in $physical_only} {
    incr physical_count
  } else {
    lappend unlinked "[get_full_name $cell] ([get_property $cell ref_name])"
  }
}
if {[llength $unlinked]} { fail "[llength $unlinked] instances in no library, first [lrange $unlinked 0 9]" }
puts "view timing: linked $top from $netlist, $leaf_count timed cells, $physical_count taps and fillers left out"

# Check that each copy of the block is a leaf of its view
set instance_lines {}
foreach instance $block_instances {
  set cell [get_cells -quiet $instance]
  if {$cell eq ""} { fail "no instance $instance of $block in $top" }
  if {[get_property $cell ref_name] ne $block} { fail "$instance is [get_property $cell ref_name], not $block" }
  if {[get_property $cell liberty_cell] eq "NULL"} { fail "$instance has no timing view" }
  lappend instance_lines [format "instance %s %s view" $instance $block]
}

# Read the parasitics, then the mode's constraints as the chip team gets them, at this corner
read_spef $spef
set ::SIGNOFF_CORNER $corner
read_sdc $sdc
set_propagated_clock [all_clocks]

# Read the parasitics again, because an output load that the constraints set after them is otherwise timed wrongly
read_spef $spef

# Count the drivers without parasitics; one whose net has no load needs none
proc has_load {name} {
  set port [get_ports -quiet $name]
  if {$port ne ""} {
    return [expr {[llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]] > 0}]
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} { return 1 }
  set loaded 0
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] eq "wire"} { set loaded 1 }
    }
    $edges finish
  }
  return $loaded
}

with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set counted {}
set list ""
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> total kind]} {
    set list $kind
    dict set counted $kind [list $total 0]
  } elseif {$list ne "" && [string trim $line] ne ""} {
    lassign [dict get $counted $list] total loaded
    if {[has_load [string trim $line]]} { incr loaded }
    dict set counted $list [list $total $loaded]
  }
}
foreach kind {unannotated "partially unannotated"} {
  if {![dict exists $counted $kind]} { fail "unreadable annotation report" }
}
set unannotated [lindex [dict get $counted unannotated] 1]
set partial [lindex [dict get $counted "partially unannotated"] 1]

# Time every check, then the worst paths overall and across the block's boundary
proc slack_text {value} {
  if {abs($value) > 1e20} { return none }
  format %.1f $value
}
set setup_worst [slack_text [worst_slack -max]]
set hold_worst [slack_text [worst_slack -min]]
set boundary [get_pins -of_objects [get_cells $block_instances]]
set sections {}
foreach {name side through} [list setup max {} hold min {} setup_boundary max $boundary hold_boundary min $boundary] {
  set options [list -path_delay $side -group_path_count $path_count -endpoint_path_count 1 -digits 1 -fields {input_pin fanout}]
  if {$through ne ""} { lappend options -through $through }
  with_output_to_variable paths { report_checks {*}$options -sort_by_slack }
  set worst none
  if {[regexp {(-?[0-9.]+)\s+slack \((VIOLATED|MET)\)} $paths -> value]} { set worst $value }
  dict set sections $name [list $worst $paths]
}

# Write the report, under a temporary name until it is whole
set report_name $::env(VIEW_REPORT)
set report [open $report_name.part w]
puts $report "view timing $top corner $corner"
puts $report "basis extracted parasitics of the top, timing views of $block, propagated clocks"
puts $report "netlist $netlist"
puts $report "parasitics $spef"
puts $report "constraints $sdc"
puts $report "view $block_lib"
foreach line $instance_lines { puts $report $line }
puts $report "cells $leaf_count"
puts $report "physical_only $physical_count"
puts $report "unannotated $unannotated"
puts $report "partially_unannotated $partial"
puts $report "setup_wns $setup_worst"
puts $report "hold_wns $hold_worst"
foreach name {setup_boundary hold_boundary} {
  puts $report "${name}_wns [lindex [dict get $sections $name] 0]"
}
foreach name {setup hold setup_boundary hold_boundary} {
  puts $report "== $name paths\n[lindex [dict get $sections $name] 1]"
}
puts $report "end"
close $report
file rename -force $report_name.part $report_name
puts "view timing: setup $setup_worst ps, hold $hold_worst ps, $unannotated drivers unannotated"
puts "view timing: wrote $report_name"
