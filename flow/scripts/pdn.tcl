source flow/scripts/open.tcl

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The top level routes its own wires on every third M7 track, counted from the first track of the die.
# The M7 straps use the two tracks between them, one for each supply.
set m7_first 0.016
set m7_pitch 0.064
set m7_width 0.032
set period [expr {3 * $m7_pitch}]

# A stripe's offset counts from its grid's corner to its centre, while the M7 tracks count from the die's.
proc m7_offset {origin} {
  set offset [expr {fmod($::m7_first + $::m7_pitch - $origin / double($::dbu), $::period)}]
  return [expr {round(1000 * fmod($offset + $::period, $::period)) / 1000.0}]
}
set core [$block getCoreArea]

set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    lappend memories $inst
  }
}
set columns [lsort -integer -unique [lmap inst $memories {[$inst getBBox] xMin}]]
if {[llength $columns] < 2} {
  error "pdn: [llength $columns] memory columns, the M5 pitch needs two or more"
}
set halo 1.08

# A cell beside a memory's halo draws its current along the dead end of its rails and through a single-cut
# stack to M5, so a clock buffer there can lose more than the whole grid above. The M5 pitch is a third of
# the memory columns' pitch, which puts a pair of straps just outside each halo edge, the nearer one
# 0.45 um from it so that both lie over the rails.
set m5_pitch [expr {([lindex $columns end] - [lindex $columns 0]) / double($dbu) / (3 * ([llength $columns] - 1))}]
set m5_pitch [expr {round(1000 * $m5_pitch) / 1000.0}]
set m5_first [expr {[lindex $columns 0] / double($dbu) - $halo - 0.45 - [$core xMin] / double($dbu)}]
set m5_offset [expr {round(1000 * fmod(fmod($m5_first, $m5_pitch) + $m5_pitch, $m5_pitch)) / 1000.0}]

# standard cell grid, fed from M9
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [expr {$m7_pitch - $m7_width}] \
  -pitch [expr {28 * $period}] -offset [m7_offset [$core xMin]]

# M8 and M9 carry no signals, so their straps are as dense as the drop needs and run to the core's edges:
# 24 pairs of M8 and 17 of M9, with VDD and VSS evenly interleaved. A 1.6 um strap needs 1 um of spacing.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 1.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# V6 and V8 cuts need more room than the generator gives them by default
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Memories: M5 straps across their M4 supply rails, and M7 straps every fourth period over them, because
# each memory draws about 9 mA on its 8.36 um width. The memories sit at x positions that are no multiple
# of the track period, so each gets a grid of its own that finds the free tracks from its own corner.
foreach inst $memories {
  set name memory_[expr {[lsearch $memories $inst] + 1}]
  # the generator matches -instances as a glob pattern, and the stored name already escapes its brackets
  set pattern [string map {\\ \\\\ [ \\[ ] \\]} [$inst getName]]
  define_pdn_grid -name $name -voltage_domains CORE -macro -instances [list $pattern] -halo [lrepeat 4 $halo]
  add_pdn_stripe -grid $name -layer M5 -width 0.12 -spacing 0.072 -pitch 1.8 -offset 0.6
  add_pdn_stripe -grid $name -layer M7 -width $m7_width -spacing [expr {$m7_pitch - $m7_width}] \
    -pitch [expr {4 * $period}] -offset [m7_offset [[$inst getBBox] xMin]]
  add_pdn_connect -grid $name -layers {M4 M5}
  add_pdn_connect -grid $name -layers {M5 M6}
  add_pdn_connect -grid $name -layers {M6 M7} -cut_pitch {0.34 0.08}
  add_pdn_connect -grid $name -layers {M7 M8}
}

pdngen

# The generator ends an M7 strap flush with the last V7 cut that it meets, short of the cut enclosure.
source flow/scripts/strap_ends.tcl
puts "pdn: [lengthen_strap_ends] M7 strap ends lengthened past their V7 arrays"

# The reserved tracks are blocked over the whole die once the grid stands, because the generator refuses
# vias on the straps beside a blockage.
set layer [$tech findLayer M7]
set die [$block getDieArea]
for {set x $m7_first} {$x < [$die xMax] / double($dbu)} {set x [expr {$x + $period}]} {
  odb::dbObstruction_create $block $layer [to_dbu [expr {$x - $m7_width / 2}]] [$die yMin] \
    [to_dbu [expr {$x + $m7_width / 2}]] [$die yMax]
}

# M8 and M9 have no resistance in the platform, which the grid check needs
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $::env(FLOW_DIR)/6_pdn_$net.rpt
}

write_db $::env(STAGE_OUTPUT)
