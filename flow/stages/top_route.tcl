# Top hold repair on the global routes, fill and detailed route

set ::env(FLOW_CORNER) $::env(TOP_CTS_CORNERS)
set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/load.tcl
set block [ord::get_db_block]
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
file mkdir $::env(FLOW_OUT)/reports

# Report setup and hold at each corner
proc report_timing_corners {file} {
  set report [open $file w]
  foreach corner $::env(TOP_CTS_CORNERS) {
    puts $report [format "%s setup worst %.1f total %.1f hold worst %.1f total %.1f" $corner \
      [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
      [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
  }
  close $report
  puts [exec cat $file]
}

# Repair the hold misses on the routes, then route the changed nets again; ends that still meet hold keep what the tree stage gave
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN) -hold_missed_only -max_buffer_percent 20
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(FLOW_OUT)/reports/congestion_repaired.rpt
estimate_parasitics -global_routing
report_timing_corners $::env(FLOW_OUT)/reports/grt_repaired_timing.txt

# Fill the rows before routing, because the decap cells carry M1 shapes that the router must see
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Route in detail, then check the layout afresh with the fixed metal and the blocks
lassign [split $::env(SIGNAL_LAYERS) -] bottom top
detailed_route -output_drc $::env(FLOW_OUT)/reports/route_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top \
  -droute_time_limit $::env(TOP_ROUTE_TIME_LIMIT) -verbose 1
set check $::env(FLOW_OUT)/reports/route_drc_check.rpt
drt::check_drc -output_file $check
set text [open $check]
set violations [regexp -all -line {^violation type:} [read $text]]
close $text
puts "route: $violations violations by the checker"

# Write the routed layout before extraction, which drops the router's patches
source $::env(FLOW_SCRIPTS)/checks.tcl
write_stage 6_route
write_verilog $::env(FLOW_OUT)/6_route.v

# Time the extracted layout at both corners
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_timing_corners $::env(FLOW_OUT)/reports/route_timing.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $::env(FLOW_OUT)/reports/route_setup_paths.txt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > $::env(FLOW_OUT)/reports/route_hold_paths.txt
if {$violations > 0} { error "route: $violations violations left, listed in $check" }
