source flow/scripts/open.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set ::clock_tree_built 1
read_sdc flow/frx_func.sdc
set report $::env(FLOW_DIR)/13_eco

# Timing and slew of a routed database, extracted with the platform's rules as the sign-off reads it. The
# extraction runs in a session of its own: in this one it rewrote the wires' encoding, and the DEF written
# afterwards lost six M2 segments that the database kept. Its SPEF is read for each corner, since an
# extraction in a session of two corners annotated only one of them (hold read -23.8 ps at FF, where the
# sign-off has +7.4 ps).
proc extract {database name} {
  set script [open $name.extract.tcl w]
  puts $script "read_db $database"
  puts $script "extract_parasitics -ext_model_file $::env(RCX_RULES)"
  puts $script "write_spef $name.spef"
  close $script
  exec openroad -exit -no_init -no_splash -threads [sta::thread_count] $name.extract.tcl > $name.extract.log 2>@1
  foreach corner {slow fast} {
    read_spef -corner $corner $name.spef
  }
}

proc worst_slack {side} {
  set text [sta::worst_slack_cmd $side]
  return [expr {[sta::time_sta_ui $text]}]
}

proc timing_report {file} {
  utl::redirectStringBegin
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  set text [utl::redirectStringEnd]
  set channel [open $file w]
  puts $channel $text
  close $channel
  return $text
}

# pins over a limit, as report_check_types lists them
proc violators {text} {
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return $pins
}

extract $::env(STAGE_INPUT) $report

# Nothing may end within 10% of the library's 320 ps limit: the sign-off's extraction reads some pins a few
# tenths of a picosecond above this session's.
set slew_limit 288
set slack_margin 5
set_max_transition $slew_limit [current_design]
set text [timing_report $report.before.rpt]

# cells and connections before the repair
proc footprint {master} {
  regsub {_ASAP7_75t_(L|SL|R)$} [$master getName] {} base
  return [list $base [$master getWidth] [$master getHeight]]
}
set cells_before {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} continue
  dict set cells_before [$inst getName] [list [footprint [$inst getMaster]] [$inst getLocation] [$inst getOrient]]
}
proc net_terms {net} {
  set terms {}
  foreach iterm [$net getITerms] {
    lappend terms [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend terms [$bterm getName]
  }
  return [lsort $terms]
}
set nets_before {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set nets_before [$net getName] [net_terms $net]
}

source flow/scripts/strap_ends.tcl
puts "eco: [lengthen_strap_ends] M7 strap ends lengthened past their V7 arrays"

# The global router follows the changes from here, so that the nets they change get new guides. The other
# nets keep the guides and wires of the route stage.
global_route -start_incremental

# The clock trims of the tree stage are checked on the extracted parasitics. Pads of the register clock move
# between SLVT and LVT, or one comes out, and memory branches move a stage between them.
source flow/scripts/eco_clock.tcl
set clock_log [open $report.clock.rpt w]
set clock_nets [trim_axi_pads $clock_log]
trim_memory_flavours $clock_log
close $clock_log

set misses [violators [timing_report $report.trimmed.rpt]]
set setup_slack [worst_slack max]
set hold_slack [worst_slack min]
puts "eco: [llength $misses] electrical misses, setup $setup_slack ps, hold $hold_slack ps"
if {![llength $misses] && $setup_slack >= $slack_margin && $hold_slack >= $slack_margin && ![llength $clock_nets]} {
  puts "eco: nothing to repair or route"
  write_db $::env(FLOW_DIR)/final.odb
  write_def $::env(FLOW_DIR)/final.def
  write_db $::env(STAGE_OUTPUT)
  exit
}

# The driver of each net over the limit moves to its SLVT twin first. The twin has the same footprint and
# pins, so its wires stay as they are.
set swapped {}
foreach pin_name $misses {
  set pin [get_pins -quiet $pin_name]
  if {![llength $pin]} continue
  set net [get_nets -quiet -of_objects $pin]
  if {![llength $net]} continue
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    set master [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL} twin]} continue
    set twin_master [[ord::get_db] findMaster $twin]
    if {$twin_master eq "NULL"} continue
    $inst swapMaster $twin_master
    dict set swapped [$inst getName] "$master $twin"
  }
}
puts "eco: [dict size $swapped] drivers moved to SLVT"

# Slew and capacitance go first, then setup and hold, each only while missed.
repair_design -cap_margin 10
if {[worst_slack max] < $slack_margin} {
  repair_timing -setup -setup_margin $slack_margin -repair_tns 100
}
if {[worst_slack min] < $slack_margin} {
  repair_timing -hold -hold_margin $slack_margin
}

# Only new and resized cells are placed again. Every other cell is locked for the legalizer and gets its own
# status back afterwards.
set replaced {}
set added 0
set resized 0
set remaining 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} continue
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    dict set replaced $name added
    incr added
  } else {
    incr remaining
    if {[footprint [$inst getMaster]] ne [lindex [dict get $cells_before $name] 0]} {
      dict set replaced $name resized
      incr resized
    }
  }
}
set removed [expr {[dict size $cells_before] - $remaining}]
puts "eco: $added cells added, $resized resized, $removed removed"

if {[dict size $replaced] || $removed} {
  remove_fillers
  set status {}
  foreach inst [$block getInsts] {
    if {![dict exists $replaced [$inst getName]]} {
      dict set status $inst [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for {inst placement} $status {
    $inst setPlacementStatus $placement
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $replaced $name]} continue
    lassign [dict get $cells_before $name] shape location orient
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
      dict set replaced $name moved
    }
  }
}

# nets whose pins changed or moved
set touched {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_terms $net]} {
    dict set touched $name 1
  }
}
foreach name [dict keys $replaced] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}
puts "eco: [dict size $touched] nets to route again"

foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $report.congestion.rpt

set channel [open $report.changes.rpt w]
dict for {name change} $swapped {
  puts $channel "swapped $name [join $change { -> }]"
}
dict for {name change} $replaced {
  set inst [$block findInst $name]
  puts $channel "$change $name [[$inst getMaster] getName]"
}
foreach name [dict keys $touched] {
  puts $channel "net $name"
}
close $channel

# The detailed router routes every net of the block again in its first pass, also after an ECO: with 8 new
# buffers it kept the pace of the full route and passed 15 GB on 4 threads before a fifth of that pass. Every
# other net is therefore held while it runs. A held net is made special, its wire is copied into special wires
# that the router takes as fixed shapes, and its wire and guides are set aside, since the router's writer
# left special nets without their wires. It is released afterwards with its wire as it was. The path iterator
# skips the router's patches, so they are read from a DEF of the database.
proc read_patches {file} {
  set point {\( (-?\d+) (-?\d+) \)}
  set offsets {\( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)}
  set pattern "(?:NEW|ROUTED) (\\S+)(?: TAPER| TAPERRULE \\S+)? $point RECT $offsets"
  set patches {}
  set def [open $file]
  set in_nets 0
  set name ""
  while {[gets $def line] >= 0} {
    if {!$in_nets} {
      set in_nets [string match "NETS *" $line]
      continue
    }
    if {[string match "END NETS*" $line]} break
    if {[regexp {^\s*- (\S+)} $line -> name] || [string first RECT $line] < 0} continue
    if {![regexp $pattern $line -> layer x y x0 y0 x1 y1]} {
      error "eco: patch not understood: $line"
    }
    set box [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
    dict lappend patches $name [list $layer {*}$box]
  }
  close $def
  return $patches
}

# A net with a wire on M1 or M2 over a new or moved cell is not held, since the new pins may need that room.
proc hold_net {net patches clear} {
  set boxes {}
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $iterator begin [$net getWire]
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {[$shape isVia]} {
        set point [odb::dbWirePathShape_point_get $path_shape]
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set level [[$via getBottomLayer] getRoutingLevel]
        lappend boxes [list $via [$point getX] [$point getY]]
      } else {
        set level [[$shape getTechLayer] getRoutingLevel]
        lappend boxes [list [$shape getTechLayer] {*}$box]
      }
      if {$level <= 2 && [overlaps $box $clear]} {
        return 0
      }
    }
  }
  foreach patch $patches {
    lassign $patch layer x0 y0 x1 y1
    set layer [$::tech findLayer $layer]
    if {[$layer getRoutingLevel] <= 2 && [overlaps [list $x0 $y0 $x1 $y1] $clear]} {
      return 0
    }
    lappend boxes [list $layer $x0 $y0 $x1 $y1]
  }

  set swire [odb::dbSWire_create $net ROUTED]
  foreach box $boxes {
    odb::dbSBox_create $swire {*}$box NONE
  }
  set guides {}
  foreach guide [$net getGuides] {
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] \
      [$guide isConnectedToTerm] [$guide isJumper]]
  }
  $net clearGuides
  set wire [$net getWire]
  $wire detach
  $net setSpecial
  dict set ::held [$net getName] [list $wire $guides]
  return 1
}

proc overlaps {box boxes} {
  lassign $box x0 y0 x1 y1
  foreach other $boxes {
    lassign $other left bottom right top
    if {$x0 <= $right && $x1 >= $left && $y0 <= $top && $y1 >= $bottom} {
      return 1
    }
  }
  return 0
}

proc release_net {name} {
  set net [$::block findNet $name]
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
  lassign [dict get $::held $name] wire guides
  $wire attach $net
  foreach saved $guides {
    lassign $saved layer via_layer box congested to_term jumper
    set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
    $guide setIsConnectedToTerm $to_term
    $guide setIsJumper $jumper
  }
  dict unset ::held $name
}

# The router writes its access points into the database at its end, and crashed there (in
# dbITerm::setAccessPoint) while the database still held those of the route stage. With them cleared it ends
# normally.
proc clear_access_points {} {
  set indices {}
  foreach inst [$::block getInsts] {
    dict set indices [$inst getPinAccessIdx] 1
    foreach iterm [$inst getITerms] {
      $iterm clearPrefAccessPoints
    }
  }
  dict unset indices -1
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      foreach index [dict keys $indices] {
        $master clearPinAccess $index
      }
    }
  }
}

# nets at the router's markers, and those of pins without an access point (DRT-1231)
proc router_nets {log drc} {
  set nets {}
  foreach line [split $log \n] {
    if {![string match "*DRT-1231*" $line]} continue
    if {![regexp {Pin (\S+)/(\S+) does not have access point} $line -> inst_name pin_name]} {
      error "eco: no net found for the router's line: $line"
    }
    set iterm [$::block findITerm $inst_name/$pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "eco: no net found for the router's line: $line"
    }
    dict set nets [[$iterm getNet] getName] 1
  }
  if {[file exists $drc]} {
    set channel [open $drc]
    foreach line [split [read $channel] \n] {
      if {[regexp {^\s*srcs:(.*)} $line -> sources]} {
        foreach source $sources {
          if {[regexp {^net:(.+)} $source -> name] && [$::block findNet $name] ne "NULL"} {
            dict set nets $name 1
          }
        }
      }
    }
    close $channel
  }
  return [dict keys $nets]
}

proc count_markers {drc} {
  set markers 0
  if {[file exists $drc]} {
    set channel [open $drc]
    foreach line [split [read $channel] \n] {
      if {[string match "violation type:*" $line]} {
        incr markers
      }
    }
    close $channel
  }
  return $markers
}

if {[dict size $touched]} {
  set route_report [open $report.route.rpt w]
  puts $route_report "$added cells added, $resized resized, $removed removed, [dict size $swapped] drivers on SLVT"

  set clear {}
  set margin [to_dbu 0.1]
  foreach name [dict keys $replaced] {
    set box [[$block findInst $name] getBBox]
    lappend clear [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
  write_def $report.held.def
  set patches [read_patches $report.held.def]
  file delete $report.held.def
  set wired {}
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL" || [dict exists $touched [$net getName]]} {
      dict set wired [$net getName] 1
    }
  }
  set held {}
  set beside {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $touched [$net getName]]} continue
    set net_patches [expr {[dict exists $patches [$net getName]] ? [dict get $patches [$net getName]] : {}}]
    if {![hold_net $net $net_patches $clear]} {
      lappend beside [$net getName]
      dict set touched [$net getName] 1
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts $route_report "[dict size $held] nets held, [llength $beside] beside the new cells routed again:"
  puts $route_report "  [join $beside { }]"

  # The router keeps its design between calls and does not see a net that is released later, so there is a
  # single round. A marker that remains, or a pin without an access point (DRT-1231), stops the stage with the
  # nets involved.
  clear_access_points
  set drc $report.drc.rpt
  file delete $drc
  set start [clock seconds]
  set failed [catch {
    tee -file $report.route.log [list detailed_route -output_drc $drc -droute_end_iter 12 -verbose 1]
  } message]
  set seconds [expr {[clock seconds] - $start}]
  set channel [open $report.route.log]
  set log [read $channel]
  close $channel
  set iterations [regexp -all -inline {Number of violations = (\d+)} $log]
  set peak 0
  foreach {match megabytes} [regexp -all -inline {peak = ([\d.]+) \(MB\)} $log] {
    set peak [expr {max($peak, $megabytes)}]
  }
  set markers [count_markers $drc]
  if {[llength $iterations]} {
    set markers [expr {max($markers, [lindex $iterations end])}]
  }
  puts $route_report "[dict size $touched] nets routed in $seconds s, peak [format %.0f $peak] MB"
  puts $route_report "violations by iteration: [join [lmap {match count} $iterations {set count}] {, }]"
  puts $route_report "markers at the end: $markers[expr {$failed ? ", stopped: $message" : ""}]"
  if {$failed || $markers} {
    puts $route_report "nets involved: [join [router_nets $log $drc] { }]"
    close $route_report
    error "eco: the router ends with $markers markers[expr {$failed ? " ($message)" : ""}], see $report.route.rpt"
  }
  close $route_report
  foreach name [dict keys $held] {
    release_net $name
  }
  # every net that had a wire, or was to be routed, must have one; a net that the router wired besides is
  # listed in the route report
  set lost {}
  set gained {}
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getWire] eq "NULL"} {
      if {[dict exists $wired $name]} {
        lappend lost $name
      }
    } elseif {![dict exists $wired $name]} {
      lappend gained $name
    }
  }
  set route_report [open $report.route.rpt a]
  puts $route_report "nets wired by the router besides those routed: [llength $gained] [lrange $gained 0 19]"
  close $route_report
  if {[llength $lost]} {
    error "eco: [llength $lost] nets lost their wires in the route: [lrange $lost 0 19]"
  }

  # fill, then the supplies of the new cells
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
}

write_db $::env(FLOW_DIR)/final.odb
write_def $::env(FLOW_DIR)/final.def
write_db $::env(STAGE_OUTPUT)

# the repaired design, extracted again
extract $::env(STAGE_OUTPUT) $report.after
set text [timing_report $report.after.rpt]
set misses [violators $text]
puts "eco: after the repair [llength $misses] electrical misses under $slew_limit ps,\
  setup [worst_slack max] ps, hold [worst_slack min] ps"
