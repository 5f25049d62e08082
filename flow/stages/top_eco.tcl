# Top slew, setup and hold repair on the routed layout

set ::env(FLOW_CORNER) $::env(TOP_CTS_CORNERS)
set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/report_corners.tcl
set block [ord::get_db_block]
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_propagated_clock [all_clocks]
file mkdir $::env(FLOW_OUT)/reports

# Time the routed layout on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_corners $::env(FLOW_OUT)/reports/eco_before.txt

# Keep every placed cell where it is, so that only the repair's new and resized cells move
set before [dict create]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getPlacementStatus]
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Repair the slew misses that routing left on long wires, with the router's settings for a routed design
remove_fillers
if {[info exists ::env(PNR_ECO_HOOKS)] && [file exists $::env(PNR_ECO_HOOKS)]} {
  source $::env(PNR_ECO_HOOKS)
}
repair_design -slew_margin $::env(TOP_ECO_SLEW_MARGIN) -cap_margin $::env(TOP_ECO_SLEW_MARGIN)

# Repair the setup misses, then the hold misses, with the scan enable free as in the earlier repairs
unset_case_analysis [get_ports scan_en]
repair_timing -setup -setup_margin $::env(TOP_ECO_SETUP_MARGIN) -max_buffer_percent $::env(TOP_ECO_BUFFER_PERCENT)
repair_timing -hold -hold_margin $::env(TOP_ECO_HOLD_MARGIN) -hold_missed_only -max_buffer_percent $::env(TOP_ECO_BUFFER_PERCENT)

# Legalize the new and resized cells around the locked ones
set added {}
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend added $inst
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend added $inst
    incr resized
  } elseif {[$inst getPlacementStatus] ne "FIRM"} {
    $inst setPlacementStatus LOCKED
  }
}
puts "eco: [expr {[llength $added] - $resized}] cells added, $resized resized"
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus [dict get $before $name] }
}
check_placement -verbose

# Take the wires off every net that an added or resized cell touches, which the router then routes again
set touched [dict create]
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set touched [$net getName] $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [dict size $touched] nets to route again"

# Fill the rows again, then route the open nets in detail
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
global_route -congestion_report_file $::env(FLOW_OUT)/reports/congestion_eco.rpt
lassign [split $::env(SIGNAL_LAYERS) -] bottom top
detailed_route -output_drc $::env(FLOW_OUT)/reports/eco_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top \
  -droute_time_limit $::env(TOP_ROUTE_TIME_LIMIT) -verbose 1
set check $::env(FLOW_OUT)/reports/eco_drc_check.rpt
drt::check_drc -output_file $check
set text [open $check]
set violations [regexp -all -line {^violation type:} [read $text]]
close $text
puts "eco: $violations violations by the checker"

# Write the final layout before extraction, which drops the router's patches
source $::env(FLOW_SCRIPTS)/checks.tcl
write_stage 6_final
write_verilog $::env(FLOW_OUT)/6_final.v

# Time the repaired layout at both corners in the mode's own constraints
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_corners $::env(FLOW_OUT)/reports/eco_timing.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $::env(FLOW_OUT)/reports/eco_setup_paths.txt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > $::env(FLOW_OUT)/reports/eco_hold_paths.txt
if {$violations > 0} { error "eco: $violations violations left, listed in $check" }
