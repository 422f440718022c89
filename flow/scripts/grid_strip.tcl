source $::env(FLOW_VARS)
source $::env(PLATFORM_TCL)
read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]

# Supply wiring of the earlier grid, strengthening included, and its pin shapes. An old pin left in place
# would stand as an ideal source where the new grid has no metal, and would keep the generator from putting
# a strap beside it.
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set count 0
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
    incr count
  }
  set pins 0
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
      incr pins
    }
  }
  puts "grid_strip: $count special wires and $pins pins of $name removed"
}

# the reserved-track blockage, which the grid stage puts back once its straps stand
set count 0
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "M7"} {
    odb::dbObstruction_destroy $obstruction
    incr count
  }
}
puts "grid_strip: $count M7 obstructions removed"

write_db $::env(STAGE_OUTPUT)
