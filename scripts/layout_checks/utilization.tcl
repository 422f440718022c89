# openroad -exit -no_init scripts/layout_checks/utilization.tcl, with FLOORPLAN_DB and FLOORPLAN_SCRIPT
source scripts/layout_checks/common.tcl
if {![file exists $::env(FLOORPLAN_DB)]} {
  stop "$::env(FLOORPLAN_DB) does not exist"
}
read_db $::env(FLOORPLAN_DB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

# outline fixed in the floorplan stage
set script [open $::env(FLOORPLAN_SCRIPT)]
set text [read $script]
close $script
foreach name {margin core_width core_height} {
  if {![regexp -line "^set $name (\[0-9.\]+)\$" $text -> value]} {
    stop "no 'set $name' in $::env(FLOORPLAN_SCRIPT): the fixed outline cannot be read"
  }
  set fixed($name) [expr {round($value * $dbu)}]
}
set low $fixed(margin)
set expected_die [list 0 0 [expr {$fixed(core_width) + 2 * $low}] [expr {$fixed(core_height) + 2 * $low}]]
set expected_core [list $low $low [expr {$low + $fixed(core_width)}] [expr {$low + $fixed(core_height)}]]

set die [$block getDieArea]
set core [$block getCoreArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
check outline [expr {$die_box eq $expected_die && $core_box eq $expected_core}] \
  [format "die %.3f x %.3f um, core %.3f x %.3f um at %.3f um (floorplan script: core %.3f x %.3f um at %.3f um)" \
    [microns [$die dx]] [microns [$die dy]] [microns [$core dx]] [microns [$core dy]] [microns [$core xMin]] \
    [microns $fixed(core_width)] [microns $fixed(core_height)] [microns $low]]

# The core edges are rounded to whole rows and sites, so neither the aspect nor the utilization can be met
# exactly. Each may be off by what half a row in height and half a site in width change.
set rows [$block getRows]
if {![llength $rows]} {
  stop "the database has no rows"
}
set site [[lindex $rows 0] getSite]
set half_row [expr {[microns [$site getHeight]] / 2}]
set half_site [expr {[microns [$site getWidth]] / 2}]

set aspect [expr {double([$die dx]) / [$die dy]}]
set aspect_tolerance [expr {1.4 * ($half_row / [microns [$die dy]] + $half_site / [microns [$die dx]])}]
check aspect [expr {abs($aspect - 1.4) <= $aspect_tolerance}] \
  [format "%.4f:1, allowed 1.4 +- %.4f" $aspect $aspect_tolerance]

# starting area, flops at the size of their scan twins
set cell_area 0.0
set memory_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQN(x\d+_.*)} [$master getName] -> variant]} {
    set master [[ord::get_db] findMaster SDFH$variant]
    if {$master eq "NULL"} {
      stop "[$inst getName]: no scan twin SDFH$variant"
    }
    incr flops
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set memory_area [expr {$memory_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {$cell_area == 0 || $memory_area == 0} {
  stop "the database holds no standard cells or no memories"
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set tolerance [expr {46 * ($half_row / [microns [$core dy]] + $half_site / [microns [$core dx]])}]

# The target holds for the netlist frozen at commit ae432a2, from which the outline was derived. Its cell
# area at this stage is kept here, since later netlists grow by the changes made after the freeze.
set frozen_cell_area 7924.3
set frozen [expr {100 * ($frozen_cell_area + $memory_area) / $core_area}]
check utilization [expr {abs($frozen - 46) <= $tolerance}] \
  [format "%.3f%% = (%.1f um2 of cells of the frozen netlist + %.1f um2 of memory) / %.1f um2, allowed 46 +- %.3f" \
    $frozen $frozen_cell_area $memory_area $core_area $tolerance]

set utilization [expr {100 * ($cell_area + $memory_area) / $core_area}]
record current [format "%.3f%% = (%.1f um2 of cells with %d flops as scan twins + %.1f um2 of memory) / %.1f um2, %+.1f um2 of cells since the freeze" \
  $utilization $cell_area $flops $memory_area $core_area [expr {$cell_area - $frozen_cell_area}]]

finish utilization
