# Hand-off parasitics of a routed level

set platform $::env(PLATFORM_DIR)
set top $::env(VIEW_TOP)
set_thread_count $::env(THREADS)

# Read the layout from its DEF
foreach lef $::env(VIEW_LEFS) {
  read_lef $lef
}
read_def $::env(VIEW_DEF)
set block [ord::get_db_block]
if {[$block getName] ne $top} {
  puts "view parasitics: the layout is of [$block getName], not $top"
  exit 1
}

# Take the vias' resistance from the kit's RC settings, in kohm there, since the technology LEF gives none
set rc_file [open $platform/setRC.tcl]
set vias 0
foreach line [split [read $rc_file] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kohms * 1000.0}]
    incr vias
  }
}
close $rc_file
if {$vias == 0} {
  puts "view parasitics: no via resistance in $platform/setRC.tcl"
  exit 1
}

# Extract once with the kit's single rules file, which serves every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(VIEW_SPEF)
puts "view parasitics: wrote $::env(VIEW_SPEF) for $top, $vias via layers with resistance"
