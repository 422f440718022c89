source flow/scripts/views/check.tcl
source $::env(FLOW_VARS)
set views $::env(VIEWS_DIR)

read_lef $::env(TECH_LEF)
read_lef [view $views/frx.lef]
set db [ord::get_db]
set tech [$db getTech]
set dbu [$tech getDbUnitsPerMicron]
set master [$db findMaster frx]
if {$master eq "NULL"} {
  error "$views/frx.lef gives no macro frx"
}
set width [$master getWidth]
set height [$master getHeight]
puts [format "note %-22s %.3f by %.3f um" size [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]]

# pins
set found {}
set supplies {}
set bare {}
foreach mterm [$master getMTerms] {
  set layers {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      dict set layers [[$box getTechLayer] getName] 1
    }
  }
  if {![dict size $layers]} {
    lappend bare [$mterm getName]
  }
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supplies [list [$mterm getName] [$mterm getSigType] [dict keys $layers]]
  } else {
    dict set found [$mterm getName] [string tolower [$mterm getIoType]]
  }
}
compare_ports ports $found
check pin_shapes [expr {![llength $bare]}] "[llength $bare] pins without a shape [join [lrange $bare 0 4] {, }]"
check supplies [expr {[lsort $supplies] eq {{VDD POWER M9} {VSS GROUND M9}}}] "[join $supplies {, }]"

# obstructions along x on each layer, merged
set spans {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  if {[$box yMin] > 0 || [$box yMax] < $height} {
    lappend short "$layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
  dict lappend spans $layer [list [$box xMin] [$box xMax]]
}
proc merged {spans} {
  set result {}
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span x0 x1
    if {[llength $result] && $x0 <= [lindex $result end 1]} {
      lset result end 1 [expr {max($x1, [lindex $result end 1])}]
    } else {
      lappend result $span
    }
  }
  return $result
}
check full_height [expr {![info exists short]}] "obstructions short of the full height: [expr {[info exists short] ? [join [lrange $short 0 2] {, }] : 0}]"

# Below M7 and on M8 the whole block is obstructed. M9 carries only the supply pins.
foreach layer {M1 M2 M3 M4 M5 M6 M8} {
  set covered [expr {[dict exists $spans $layer] ? [merged [dict get $spans $layer]] : {}}]
  check obstruction_$layer [expr {$covered eq [list [list 0 $width]]}] "covered along x: $covered"
}
check obstruction_M9 [expr {![dict exists $spans M9]}] "[llength [expr {[dict exists $spans M9] ? [dict get $spans M9] : {}}]] obstructions"

# On M7 the obstructions leave exactly the band of each reserved track open: the track's wire and the M7
# spacing on either side. The tracks come from the platform's track definition, every third from the first.
set stream [open $::env(MAKE_TRACKS)]
if {![regexp -line {^make_tracks M7 .*-x_offset (\S+) -x_pitch (\S+)} [read $stream] -> offset pitch]} {
  error "$::env(MAKE_TRACKS) defines no M7 tracks"
}
close $stream
set m7 [$tech findLayer M7]
set half_band [expr {[$m7 getWidth] / 2 + [$m7 getSpacing]}]
set bands {}
for {set x [expr {round($offset * $dbu)}]} {$x < $width} {incr x [expr {round(3 * $pitch * $dbu)}]} {
  lappend bands [list [expr {max(0, $x - $half_band)}] [expr {min($width, $x + $half_band)}]]
}
set open {}
set left 0
foreach span [merged [expr {[dict exists $spans M7] ? [dict get $spans M7] : {}}]] {
  if {[lindex $span 0] > $left} {
    lappend open [list $left [lindex $span 0]]
  }
  set left [lindex $span 1]
}
if {$left < $width} {
  lappend open [list $left $width]
}
set differ {}
foreach band $bands gap $open {
  if {$band ne $gap} {
    lappend differ "band $band, gap $gap"
  }
}
check reserved_m7 [expr {[llength $bands] && ![llength $differ]}] \
  "[llength $bands] reserved tracks, [llength $open] open bands on M7[expr {[llength $differ] ? ": " : ""}][join [lrange $differ 0 2] {, }]"
finish check_lef
