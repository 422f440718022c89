# openroad -exit -no_init scripts/layout_checks/fault_databases.tcl, with FLOORPLAN_DB, FLOORPLAN_SCRIPT and FAULTS
set folder $::env(FAULTS)
read_db $::env(FLOORPLAN_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set site [[lindex [$block getRows] 0] getSite]

proc write_text {name text} {
  set channel [open $::folder/$name w]
  puts -nonewline $channel $text
  close $channel
}

# floorplan script with the core one site wider, and one without the core width
set script [open $::env(FLOORPLAN_SCRIPT)]
set text [read $script]
close $script
foreach name {margin core_width core_height} {
  if {![regexp -line "^set $name (\[0-9.\]+)\$" $text line($name) value($name)]} {
    error "no $name in $::env(FLOORPLAN_SCRIPT)"
  }
}
set wider [format "set core_width %.3f" [expr {$value(core_width) + [$site getWidth] / double($dbu)}]]
write_text floorplan_wider.tcl [string map [list $line(core_width) $wider] $text]
write_text floorplan_no_width.tcl [string map [list "$line(core_width)\n" ""] $text]

# die two sites wider than the floorplan stage made it
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + 2 * [$site getWidth]}] [$die yMax]]
write_db $folder/outline.odb
$block setDieArea $die

# LVT cells swapped to their SLVT twins until one cell more than 35% is SLVT
set lvt {}
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[string match *_SL [$master getName]]} {
    incr slvt
  } else {
    lappend lvt $inst
  }
}
set cells [expr {$slvt + [llength $lvt]}]
set target [expr {int(0.35 * $cells) + 1}]
foreach inst $lvt {
  if {$slvt >= $target} break
  set twin [$db findMaster [regsub {_L$} [[$inst getMaster] getName] _SL]]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr slvt
  }
}
write_db $folder/slvt.odb
puts "fault databases: $slvt of $cells cells SLVT"

# The core is made ten rows taller in the database and in a copy of the script alike, so that the
# outline matches the script and only the aspect is wrong.
set height [expr {$value(core_height) + 10 * [$site getHeight] / double($dbu)}]
set margin $value(margin)
initialize_floorplan -site [$site getName] \
  -die_area [list 0 0 [expr {$value(core_width) + 2 * $margin}] [expr {$height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$margin + $value(core_width)}] [expr {$margin + $height}]]
write_db $folder/taller.odb
write_text floorplan_taller.tcl [string map [list $line(core_height) [format "set core_height %.3f" $height]] $text]
