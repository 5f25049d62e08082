# Partition power grid

source $::env(FLOW_SCRIPTS)/load.tcl

# Tie every supply pin to its net
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Rails on M1 and M2, straps on M5 and M6, supply pins on the M6 straps
# M5 runs at half the M6 pitch, because the rails' own resistance sets the drop at the clock buffers
set pitch $::env(STRAP_PITCH)
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch [expr {$pitch / 2}] -offset $::env(STRAP_OFFSET)
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $pitch -offset $::env(STRAP_OFFSET)
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Cross each macro's M4 supply pins with eight M5 pairs, placed symmetrically about its centre
# The straps are 0.216 um wide, the width at which the kit generates its wide V4 bars
set halo [lrepeat 4 $::env(MACRO_HALO)]
define_pdn_grid -name regfile -macro -cells fakeregfile_64x64 -halo $halo
add_pdn_stripe -grid regfile -layer M5 -width 0.216 -spacing 0.306 -pitch 1.045 -offset 0.26
add_pdn_connect -grid regfile -layers {M4 M5}
add_pdn_connect -grid regfile -layers {M5 M6}

define_pdn_grid -name sram -macro -cells fakeram_256x128 -halo $halo
add_pdn_stripe -grid sram -layer M5 -width 0.216 -spacing 0.829 -pitch 2.09 -offset 0.522
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# Feed rows that end beside a macro's halo from a short strap of their own
pdngen -feed_rail_ends

# Narrow the M4 of each via onto a macro's supply pins by a track, with one cut bar in its middle
# The pins are 0.096 um high, an even multiple of the M4 width, and the kit's deck forbids that height on drawn metal
# (M4.W.3). Growing the via instead would reach into the macro's M4 obstruction.
set block [ord::get_db_block]
set m4 [[ord::get_db_tech] findLayer M4]
set track [$m4 getWidth]
set narrowed [dict create]
set replaced 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] || [$sbox getBlockVia] eq "NULL"} continue
      set via [$sbox getBlockVia]
      set shapes [dict create]
      foreach shape [$via getBoxes] {
        if {[$shape getTechLayer] ne "NULL"} { dict lappend shapes [[$shape getTechLayer] getName] $shape }
      }
      if {![dict exists $shapes M4] || ![dict exists $shapes V4]} continue
      set metal [lindex [dict get $shapes M4] 0]
      set height [expr {[$metal yMax] - [$metal yMin]}]
      if {$height % $track != 0 || $height / $track % 2 != 0} continue
      set name [$via getName]_narrow
      if {![dict exists $narrowed $name]} {
        set narrow [odb::dbVia_create $block $name]
        set centre [expr {([$metal yMin] + [$metal yMax]) / 2}]
        odb::dbBox_create $narrow $m4 [$metal xMin] [expr {[$metal yMin] + $track / 2}] [$metal xMax] [expr {[$metal yMax] - $track / 2}]
        set cut [lindex [dict get $shapes V4] 0]
        odb::dbBox_create $narrow [$cut getTechLayer] [$cut xMin] [expr {$centre - $track / 2}] [$cut xMax] [expr {$centre + $track / 2}]
        foreach upper [dict get $shapes M5] {
          odb::dbBox_create $narrow [$upper getTechLayer] [$upper xMin] [$upper yMin] [$upper xMax] [$upper yMax]
        }
        dict set narrowed $name $narrow
      }
      lassign [$sbox getViaXY] x y
      odb::dbSBox_create $swire [dict get $narrowed $name] $x $y STRIPE
      odb::dbSBox_destroy $sbox
      incr replaced
    }
  }
}
puts "pdn: $replaced macro supply vias narrowed on M4"

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_stage 2_pdn
