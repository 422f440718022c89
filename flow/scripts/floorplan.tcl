source flow/scripts/open.tcl

# starting area: every flop is counted at the size of its scan twin
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^DFFHQN(x\d+_.*)} $name -> variant]} {
    set master [[ord::get_db] findMaster SDFH$variant]
    incr flops
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# outline 1.4 times as wide as tall, core inset by four rows
set utilization 0.46
set aspect 1.4
set margin 1.08
set row_height 0.27
set site_width 0.054
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set linear [expr {2 * $margin * ($aspect + 1)}]
set height [expr {($linear + sqrt($linear ** 2 - 4 * $aspect * (4 * $margin ** 2 - $core_area))) / (2 * $aspect)}]
set core_height [expr {round(($height - 2 * $margin) / $row_height) * $row_height}]
set core_width [expr {round(($aspect * $height - 2 * $margin) / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(MAKE_TRACKS)

puts [format "floorplan: %d flops, cells %.1f um2 with scan, memories %.1f um2" $flops $cell_area $macro_area]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um, utilization %.1f%%" $die_width $die_height \
  $core_width $core_height [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

check_constraints
write_db $::env(STAGE_OUTPUT)
