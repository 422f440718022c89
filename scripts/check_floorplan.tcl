# openroad -exit -no_init scripts/check_floorplan.tcl, with PLACED (database), SCAN_REPORT, FLOW_VARS and
# FLOORPLAN_MISSES
read_db $::env(PLACED)
source $::env(FLOW_VARS)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0
set missed 0

# listed misses: a check named there still runs and prints MISS, and a listed check that passes fails, so that
# the row is removed
set listed {}
set listing [open $::env(FLOORPLAN_MISSES)]
foreach line [split [read $listing] "\n"] {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  if {![regexp {^(\S+)\s+(\S.*)$} $line -> name reason]} {
    error "$::env(FLOORPLAN_MISSES): line '$line' unparsed"
  }
  dict set listed $name $reason
}
close $listing

proc check {name passed detail} {
  if {[dict exists $::listed $name]} {
    if {$passed} {
      puts [format "%-5s %-22s %s, but it is listed as a miss" FAIL $name $detail]
      incr ::failures
    } else {
      puts [format "%-5s %-22s %s (listed: %s)" MISS $name $detail [dict get $::listed $name]]
      incr ::missed
    }
    return
  }
  puts [format "%-5s %-22s %s" [expr {$passed ? "pass" : "FAIL"}] $name $detail]
  if {!$passed} {
    incr ::failures
  }
}

# whether a net is scan_en, through the buffers that repair put on it
proc from_scan_enable {net} {
  while {$net ne "NULL"} {
    if {[$net getBTerms] ne "" && [[lindex [$net getBTerms] 0] getName] eq "scan_en"} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

# outline and starting utilization
set aspect [expr {double([$die dx]) / [$die dy]}]
check outline [expr {abs($aspect - 1.4) < 0.01}] [format "%.2f x %.2f um, aspect %.3f" [microns [$die dx]] [microns [$die dy]] $aspect]

set cell_area 0.0
set macro_area 0.0
set placed_area 0.0
set flops 0
set plain_flops {}
set loose_enables {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getType] eq "CORE_WELLTAP"} continue
  set placed_area [expr {$placed_area + $area}]
  if {[string match SDFH* $name]} {
    incr flops
    if {![from_scan_enable [[$inst findITerm SE] getNet]]} {
      lappend loose_enables [$inst getName]
    }
  } elseif {[string match ICG* $name]} {
    if {![from_scan_enable [[$inst findITerm SE] getNet]]} {
      lappend loose_enables [$inst getName]
    }
  } elseif {[$master isSequential]} {
    lappend plain_flops [$inst getName]
  }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set placed [expr {100 * ($placed_area + $macro_area) / $core_area}]
check utilization [expr {$placed < 60}] [format "placed %.1f%% of the core, without taps" $placed]

# The starting utilization is taken after flop replacement, ahead of any repair.
set scan_report [open $::env(SCAN_REPORT)]
set scan_area [lindex [regexp -inline -line {^cell area (\S+)} [read $scan_report]] 1]
close $scan_report
set start [expr {100 * ($scan_area + $macro_area) / $core_area}]
check start_utilization [expr {abs($start - 46) < 0.5}] [format "%.2f%% after flop replacement" $start]

# scan
check scan_flops [expr {![llength $plain_flops] && $flops > 0}] "$flops scan flops, [llength $plain_flops] without a twin [lrange $plain_flops 0 4]"
check scan_enable [expr {![llength $loose_enables]}] "[llength $loose_enables] test enables off scan_en [lrange $loose_enables 0 4]"

# memories: R0 (pins west), planes 0 to 4 against the core's north edge and 5 to 9 against its south edge
# (within one M4 track pitch, so that the pins lie on the M4 tracks), in plane order from west to east, each
# with its channel clear to the west
set m4_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]
set m4_origin [lindex $m4_tracks 0]
set m4_step [expr {[lindex $m4_tracks 1] - $m4_origin}]
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {g_plane\\?\[(\d)\\?\]} [$inst getName] -> plane]} {
    dict set memories $plane $inst
  }
}
check memories [expr {[dict size $memories] == 10}] "[dict size $memories] of 10 found by name"
dict for {plane memory} $memories {
  set box [$memory getBBox]
  set orient [$memory getOrient]
  set gap [expr {$plane < 5 ? [$core yMax] - [$box yMax] : [$box yMin] - [$core yMin]}]
  set pin [[lindex [[[$memory getMaster] findMTerm {rdata_out[0]}] getMPins] 0] getBBox]
  set pin_centre [expr {[$box yMin] + ([$pin yMin] + [$pin yMax]) / 2}]
  set edge [expr {$gap >= 0 && $gap < $m4_step && ($pin_centre - $m4_origin) % $m4_step == 0}]
  set legal [expr {[$memory getPlacementStatus] in {FIRM LOCKED} && [$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax]}]
  set order 1
  if {$plane % 5 > 0} {
    set neighbour [[dict get $memories [expr {$plane - 1}]] getBBox]
    set order [expr {[$box xMin] - [$neighbour xMax] >= 5 * $dbu}]
  }
  check memory_$plane [expr {$orient eq "R0" && $edge && $legal && $order}] \
    [format "%s at (%.2f, %.2f) %s" [$memory getName] [microns [$box xMin]] [microns [$box yMin]] $orient]
}

# each plane's read register in the channel west of its memory, beside the pins
set strays {}
foreach inst [$block getInsts] {
  if {![regexp {^g_plane\\?\[(\d)\\?\]\.u_plane_rd\.} [$inst getName] -> plane] || ![string match SDFH* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  set memory [[dict get $memories $plane] getBBox]
  if {[$box xMax] > [$memory xMin] || [$box xMin] < [$memory xMin] - 10 * $dbu || [$box yMin] < [$memory yMin] || [$box yMax] > [$memory yMax]} {
    lappend strays [$inst getName]
  }
}
check read_registers [expr {![llength $strays]}] "[llength $strays] flops outside their channel [lrange $strays 0 2]"

# keep-outs: soft blockages at the channel mouths, halos, every third M7 track blocked from the die's
# first track and free of the block's own shapes
set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr soft
  }
}
check channel_mouths [expr {$soft >= 10}] "$soft soft blockages"

set m7 [[ord::get_db_tech] findLayer M7]
set blocked {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7 && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
    dict set blocked [expr {([$box xMin] + [$box xMax]) / 2}] 1
  }
}
set missing 0
set tracks 0
for {set x [expr {round(0.016 * $dbu)}]} {$x < [$die xMax]} {incr x [expr {round(0.192 * $dbu)}]} {
  incr tracks
  if {![dict exists $blocked $x]} {
    incr missing
  }
}
set intruders 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m7} continue
      for {set x [expr {round(0.016 * $dbu)}]} {$x < [$die xMax]} {incr x [expr {round(0.192 * $dbu)}]} {
        if {[$box xMin] < $x + 0.048 * $dbu && [$box xMax] > $x - 0.048 * $dbu} {
          incr intruders
        }
      }
    }
  }
}
check reserved_m7 [expr {!$missing && !$intruders}] "$tracks tracks, $missing unblocked, $intruders supply shapes within spacing"

# pins: plane links west in plane order from north, egress east, the rest south; signals on M4 or M5 and
# supplies on M9
set sides {}
set plane_tops {}
set wrong {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {$layer ne "M9"} {
          lappend wrong "$name on $layer"
        }
        continue
      }
      if {[$box xMin] <= [$die xMin]} {
        set side west
      } elseif {[$box xMax] >= [$die xMax]} {
        set side east
      } elseif {[$box yMin] <= [$die yMin]} {
        set side south
      } else {
        set side north
      }
      if {[regexp {^pl(\d)_} $name -> plane]} {
        set expected west
        dict lappend plane_tops $plane [$box yMin]
      } elseif {[regexp {^eg_} $name]} {
        set expected east
      } else {
        set expected south
      }
      if {$side ne $expected || $layer ni {M4 M5}} {
        lappend wrong "$name $side $layer"
      }
    }
  }
}
check pin_sides [expr {![llength $wrong]}] "[llength $wrong] misplaced [lrange $wrong 0 4]"
set ordered 1
for {set plane 1} {$plane < 10} {incr plane} {
  if {[tcl::mathfunc::max {*}[dict get $plane_tops $plane]] >= [tcl::mathfunc::min {*}[dict get $plane_tops [expr {$plane - 1}]]]} {
    set ordered 0
  }
}
check plane_order $ordered "plane 0 northmost, plane 9 southmost"

# routing layers of the flow
check routing_layers [expr {$::env(MIN_ROUTING_LAYER) eq "M2" && $::env(MAX_ROUTING_LAYER) eq "M7"}] \
  "signals on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"

if {$failures} {
  puts "floorplan check: $failures failed, $missed listed misses"
  exit 1
}
if {$missed} {
  puts "floorplan check: all others passed, $missed listed misses"
} else {
  puts "floorplan check: all passed"
}
