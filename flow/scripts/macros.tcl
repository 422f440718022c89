source flow/scripts/open.tcl

# The plane of a memory is the plane port that its write data comes from, found by walking back through
# the fan-in from the memory's data pins.
proc plane_of {memory} {
  set frontier {}
  foreach iterm [$memory getITerms] {
    if {[string match wdata_in* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend frontier [$iterm getNet]
    }
  }
  set seen {}
  for {set depth 0} {$depth < 24 && [llength $frontier]} {incr depth} {
    set next {}
    set planes {}
    foreach net $frontier {
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach bterm [$net getBTerms] {
        if {[regexp {^pl(\d)_} [$bterm getName] -> plane]} {
          dict incr planes $plane
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {[[$driver getMaster] isBlock]} continue
        foreach input [$driver getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend next [$input getNet]
          }
        }
      }
    }
    if {[dict size $planes] == 1} {
      return [lindex [dict keys $planes] 0]
    }
    if {[dict size $planes] > 1} {
      error "[$memory getName] takes write data from planes [dict keys $planes]"
    }
    set frontier $next
  }
  error "no plane port reaches [$memory getName]"
}

set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set memories [plane_of $inst] $inst
  }
}
if {[lsort -integer [dict keys $memories]] ne {0 1 2 3 4 5 6 7 8 9}} {
  error "expected one memory for each of planes 0 to 9, found [dict keys $memories]"
}

# Two rows of five, flush with the north and south core edges, each memory east of its own channel. The
# pins are on the west edge, facing the channel that holds the plane's read register.
set core [$block getCoreArea]
set receiver_strip 16.2
set channel 8.64
set mouth 3.24
set memory_master [[dict get $memories 0] getMaster]
set memory_width [expr {[$memory_master getWidth] / double($dbu)}]
set memory_height [expr {[$memory_master getHeight] / double($dbu)}]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
# The memory pins are M4 squares on the west edge, one per M4 track pitch or more. Their centres must lie on
# the M4 tracks, or the router finds no legal access to them (DRT-0255), so each row is moved to the track
# grid: the south row up, the north row down, both staying inside the core.
set m4_tracks [[$block findTrackGrid [$tech findLayer M4]] getGridY]
set track_origin [expr {[lindex $m4_tracks 0] / double($dbu)}]
set track_step [expr {([lindex $m4_tracks 1] - [lindex $m4_tracks 0]) / double($dbu)}]
set pin_box [[lindex [[$memory_master findMTerm {rdata_out[0]}] getMPins] 0] getBBox]
set pin_centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]

proc on_track {y direction} {
  global track_origin track_step pin_centre
  set tracks [expr {($y + $pin_centre - $track_origin) / $track_step}]
  set whole [expr {$direction eq "up" ? ceil($tracks - 1e-6) : floor($tracks + 1e-6)}]
  return [expr {$track_origin + $whole * $track_step - $pin_centre}]
}

dict for {plane memory} $memories {
  set column [expr {$plane % 5}]
  set x [expr {$core_left + $receiver_strip + $column * ($channel + $memory_width) + $channel}]
  if {$plane < 5} {
    set y [on_track [expr {$core_top - $memory_height}] down]
    set mouth_bottom $y
  } else {
    set y [on_track $core_bottom up]
    set mouth_bottom [expr {$y + $memory_height - $mouth}]
  }
  $memory setOrient R0
  $memory setLocation [to_dbu $x] [to_dbu $y]
  $memory setPlacementStatus FIRM
  puts [format "macros: plane %d %s at (%.3f, %.3f) R0" $plane [$memory getName] $x $y]

  # keep logic out of the channel's mouth, where its wires leave for the band between the rows
  set blockage [odb::dbBlockage_create $block [to_dbu [expr {$x - $channel}]] [to_dbu $mouth_bottom] \
    [to_dbu $x] [to_dbu [expr {$mouth_bottom + $mouth}]]]
  $blockage setSoft
}

# every memory inside the core, on the grid and clear of the others
set boxes {}
foreach memory [dict values $memories] {
  set box [$memory getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "[$memory getName] lies outside the core"
  }
  if {[$box xMin] % [$tech getManufacturingGrid] || [$box yMin] % [$tech getManufacturingGrid]} {
    error "[$memory getName] is off the manufacturing grid"
  }
  foreach other $boxes {
    if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      error "[$memory getName] overlaps another memory"
    }
  }
  lappend boxes $box
}

write_db $::env(STAGE_OUTPUT)
