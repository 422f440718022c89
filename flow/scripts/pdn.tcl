source flow/scripts/open.tcl

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The top level routes its own wires on every third M7 track, counted from the first track of the die.
# The M7 straps use the two tracks between them.
set m7_first 0.016
set m7_pitch 0.064
set m7_width 0.032

# A stripe's offset counts from the core's corner to its centre, while the M7 tracks count from the die's.
# The first M7 stripe goes on the first free track.
set core [$block getCoreArea]
set period [expr {3 * $m7_pitch}]
set m7_offset [expr {fmod($m7_first + $m7_pitch - [$core xMin] / double($dbu), $period)}]
set m7_offset [expr {round(1000 * fmod($m7_offset + $period, $period)) / 1000.0}]

# standard cell grid, fed from M9
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [expr {$m7_pitch - $m7_width}] \
  -pitch [expr {28 * $period}] -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# V6 and V8 cuts need more room than the generator gives them by default
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# memories: M5 straps across their M4 supply rails, joined to the M6 straps above
define_pdn_grid -name memories -voltage_domains CORE -macro -cells fakeregfile_128x64 -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 1.8 -offset 0.6
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen

# The reserved tracks are blocked over the whole die once the grid stands, because the generator refuses
# vias on the straps beside a blockage.
set layer [$tech findLayer M7]
set die [$block getDieArea]
for {set x $m7_first} {$x < [$die xMax] / double($dbu)} {set x [expr {$x + 3 * $m7_pitch}]} {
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
