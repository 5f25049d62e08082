# Reference pins of a routed level at one corner

set top $::env(VIEW_TOP)
set corner $::env(VIEW_CORNER)
set_thread_count $::env(THREADS)

# Read the corner's views, the routed layout from its DEF and its hand-off parasitics
suppress_message STA 1212
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
foreach lef $::env(VIEW_LEFS) {
  read_lef $lef
}
read_def $::env(VIEW_DEF)
if {[[ord::get_db_block] getName] ne $top} {
  puts "view references: the layout is of [[ord::get_db_block] getName], not $top"
  exit 1
}
read_spef $::env(VIEW_SPEF)

# Read the constraints as the sign-off reads them, at this corner with the tree built
set ::SIGNOFF_MODE func
set ::SIGNOFF_CORNER $corner
set ::SIGNOFF_ROLE $::env(VIEW_ROLE)
set ::clock_tree_built 1
uplevel #0 [list source $::env(VIEW_SDC)]
if {[info commands at_mean_arrival] eq ""} {
  puts "view references: $::env(VIEW_SDC) defines no at_mean_arrival"
  exit 1
}

# Ask for each clock's pin, and check it against the budgets that the constraints set
set out [open $::env(VIEW_OUT) w]
foreach clock $::env(VIEW_CLOCKS) {
  set words [at_mean_arrival $clock]
  if {[llength $words] != 4 || [lindex $words 2] ne "-reference_pin"} {
    puts "view references: $clock has no reference pin at $corner ($words)"
    exit 1
  }
  set pin [get_full_name [lindex $words 3]]
  set used 0
  foreach name [info globals] {
    upvar #0 $name value
    if {[array exists value] || [llength $value] != 4 || [lindex $value 0] ne "-clock" || [lindex $value 1] ne $clock} continue
    if {[lindex $value 2] ne "-reference_pin" || [get_full_name [lindex $value 3]] ne $pin} {
      puts "view references: the constraints' $name differs from $pin for $clock at $corner"
      exit 1
    }
    incr used
  }
  if {$used == 0} {
    puts "view references: no budget of the constraints counts from $clock"
    exit 1
  }
  puts $out "$corner $clock $pin"
  puts "view references: $top $corner $clock $pin"
}
close $out
