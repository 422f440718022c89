source flow/scripts/views/open.tcl
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# netlist without supply pins, and without the cells that have no signal pin (taps, fillers, decaps)
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
      }
    }
    if {!$signal} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $views/frx.v

# abstract
write_abstract_lef -bloat_occupied_layers $work/frx.abstract.lef
set stream [open $work/frx.abstract.lef]
set lines [split [read -nonewline $stream] \n]
close $stream

# write_abstract_lef closes M7 whole, the reserved tracks too. The obstructions must leave a band open around
# each reserved track, the track's wire and the M7 spacing on either side, as the layout keeps it. Reserved
# tracks are every third M7 track from the first one of the die.
set m7 [$tech findLayer M7]
set tracks [[$block findTrackGrid $m7] getGridX]
set first [lindex $tracks 0]
set period [expr {3 * ([lindex $tracks 1] - $first)}]
set half_band [expr {[$m7 getWidth] / 2 + [$m7 getSpacing]}]
set die [$block getDieArea]
set m7_obstructions {}
set left [$die xMin]
for {set x [expr {[$die xMin] + $first}]} {$x < [$die xMax]} {incr x $period} {
  if {$x - $half_band > $left} {
    lappend m7_obstructions [list $left [$die yMin] [expr {$x - $half_band}] [$die yMax]]
  }
  set left [expr {$x + $half_band}]
}
if {$left < [$die xMax]} {
  lappend m7_obstructions [list $left [$die yMin] [$die xMax] [$die yMax]]
}

# M9 holds the supply pins and nothing else, so it needs no obstruction, which would cover the pins.
set m9 [$tech findLayer M9]
set pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $m9} {
        lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getBlockVia]
        }
        set layer [$via getTopLayer]
      } else {
        set layer [$shape getTechLayer]
      }
      if {$layer ne $m9} {
        continue
      }
      set covered 0
      foreach pin $pins {
        lassign $pin x0 y0 x1 y1
        if {[$shape xMin] >= $x0 && [$shape yMin] >= $y0 && [$shape xMax] <= $x1 && [$shape yMax] <= $y1} {
          set covered 1
          break
        }
      }
      if {!$covered} {
        error "M9 shape of [$net getName] at ([$shape xMin] [$shape yMin]) lies outside the supply pins"
      }
    }
  }
}

# obstructions: the layers that the abstract names, each over the outline, except M7 and M9
proc rect {x0 y0 x1 y1} {
  set die [$::block getDieArea]
  set corners {}
  foreach value [list [expr {$x0 - [$die xMin]}] [expr {$y0 - [$die yMin]}] [expr {$x1 - [$die xMin]}] \
    [expr {$y1 - [$die yMin]}]] {
    lappend corners [format %.3f [expr {double($value) / $::dbu}]]
  }
  return "     RECT  [join $corners] ;"
}
set start [lsearch -exact $lines "  OBS"]
set end [lsearch -exact -start $start $lines "  END"]
if {$start < 0 || $end < 0} {
  error "$work/frx.abstract.lef has no obstruction section"
}
set output [lrange $lines 0 $start]
foreach line [lrange $lines $start $end] {
  if {![regexp {^\s*LAYER (\S+) ;} $line -> name] || $name eq "M9"} {
    continue
  }
  lappend output "    LAYER $name ;"
  if {$name eq "M7"} {
    foreach box $m7_obstructions {
      lappend output [rect {*}$box]
    }
  } else {
    lappend output [rect [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  }
}
lappend output {*}[lrange $lines $end end]
set stream [open $views/frx.lef w]
puts $stream [join $output \n]
close $stream
