# Routing of an ECO's nets with every other net held as fixed special wiring, and a check of the result by the
# router's own checker, for the ECO stage (eco.tcl) and for each further round of it (eco_reroute.tcl).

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
        foreach source [split [string trim $sources] " "] {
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


# Routes the nets of the dict touched (whose wires are already destroyed) with every other wired net held.
# Nets with M1 or M2 wire over a box of the list clear are routed too. Writes $tag.route.rpt, which the caller
# has opened as the channel route_report, and closes it. Returns the nets routed. Markers that the router
# leaves are reported and left to the caller's next round, since a marker against a held net is one that the
# router cannot mend.
proc route_held {touched clear tag route_report} {
  write_def $tag.held.def
  set patches [read_patches $tag.held.def]
  file delete $tag.held.def
  set wired {}
  foreach net [$::block getNets] {
    if {[$net getWire] ne "NULL" || [dict exists $touched [$net getName]]} {
      dict set wired [$net getName] 1
    }
  }
  set ::held {}
  set beside {}
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $touched [$net getName]]} continue
    set net_patches [expr {[dict exists $patches [$net getName]] ? [dict get $patches [$net getName]] : {}}]
    if {![hold_net $net $net_patches $clear]} {
      lappend beside [$net getName]
      dict set touched [$net getName] 1
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts $route_report "[dict size $::held] nets held, [llength $beside] beside the new cells routed again:"
  puts $route_report "  [join $beside { }]"

  # The router keeps its design between calls and does not see a net that is released later, so a session
  # routes once. A pin without an access point (DRT-1231) stops the stage with the nets involved.
  clear_access_points
  set drc $tag.drc.rpt
  file delete $drc
  set start [clock seconds]
  set failed [catch {
    tee -file $tag.route.log [list detailed_route -output_drc $drc -droute_end_iter 12 -verbose 1]
  } message]
  set seconds [expr {[clock seconds] - $start}]
  set channel [open $tag.route.log]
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
  }
  if {$failed} {
    close $route_report
    error "eco: the router stopped ($message), see $tag.route.rpt"
  }
  close $route_report
  foreach name [dict keys $::held] {
    release_net $name
  }
  # every net that had a wire, or was to be routed, must have one; a net that the router wired besides is
  # listed in the route report
  set lost {}
  set gained {}
  foreach net [$::block getNets] {
    set name [$net getName]
    if {[$net getWire] eq "NULL"} {
      if {[dict exists $wired $name]} {
        lappend lost $name
      }
    } elseif {![dict exists $wired $name]} {
      lappend gained $name
    }
  }
  # The nets that the router wired besides are routed nets too, and the caller's checker must read them.
  set route_report [open $tag.route.rpt a]
  puts $route_report "nets wired by the router besides those routed: [llength $gained]"
  if {[llength $gained]} {
    puts $route_report "  [join $gained { }]"
  }
  close $route_report
  if {[llength $lost]} {
    error "eco: [llength $lost] nets lost their wires in the route: [lrange $lost 0 19]"
  }
  return [concat [dict keys $touched] $gained]
}

# The router does not judge corner spacing between its own wires and special wiring, so a held neighbour can
# end too near a corner of a new wire. The router's checker, run on the written database in a session of its
# own with every net as ordinary wiring, finds those. It runs on the routed nets' guide boxes, 1 um wider. Returns the markers that name a routed net: type, nets, box.
proc check_routed {database nets tag} {
  set margin [to_dbu 1.0]
  set boxes {}
  foreach name $nets {
    set net [$::block findNet $name]
    if {$net eq "NULL"} continue
    set box {}
    foreach guide [$net getGuides] {
      set rect [$guide getBox]
      set box [expand $box [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]]
    }
    if {![llength $box]} {
      foreach iterm [$net getITerms] {
        set rect [[$iterm getInst] getBBox]
        set box [expand $box [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]]
      }
    }
    if {![llength $box]} {
      error "eco: net $name has neither guides nor instance pins to check"
    }
    lassign $box x0 y0 x1 y1
    lappend boxes [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
  }
  # Overlapping boxes are merged while the union stays within 60 um a side, since the checker's memory grows
  # with the box (26 GB for 107 x 83 um, 7 GB for 40 x 40 um).
  set limit [to_dbu 60.0]
  set merged 1
  while {$merged} {
    set merged 0
    set result {}
    foreach box $boxes {
      set placed 0
      for {set i 0} {$i < [llength $result]} {incr i} {
        set union [expand [lindex $result $i] $box]
        lassign $union x0 y0 x1 y1
        if {[overlaps $box [list [lindex $result $i]]] && $x1 - $x0 <= $limit && $y1 - $y0 <= $limit} {
          lset result $i $union
          set placed 1
          set merged 1
          break
        }
      }
      if {!$placed} {
        lappend result $box
      }
    }
    set boxes $result
  }

  set script [open $tag.check.tcl w]
  puts $script "read_db $database"
  puts $script {set block [ord::get_db_block]}
  set index 0
  foreach box $boxes {
    puts $script "drt::check_drc -box {$box} -output_file $tag.check_$index.rpt -marker_name check_$index"
    incr index
  }
  puts $script {puts "CHECK FINISHED"}
  close $script
  foreach file [glob -nocomplain $tag.check_*.rpt] {
    file delete $file
  }
  exec openroad -exit -no_init -no_splash -threads [sta::thread_count] $tag.check.tcl > $tag.check.log 2>@1
  set channel [open $tag.check.log]
  set log [read $channel]
  close $channel
  if {[string first "CHECK FINISHED" $log] < 0} {
    error "eco: the router's checker did not finish, see $tag.check.log"
  }

  set routed {}
  foreach name $nets {
    dict set routed $name 1
  }
  set markers {}
  for {set index 0} {$index < [llength $boxes]} {incr index} {
    if {![file exists $tag.check_$index.rpt]} {
      error "eco: the router's checker wrote no $tag.check_$index.rpt"
    }
    set channel [open $tag.check_$index.rpt]
    set type ""
    set sources {}
    foreach line [split [read $channel] \n] {
      if {[regexp {^violation type: (.*)$} $line -> type]} {
        set sources {}
      } elseif {[regexp {^\s*srcs:(.*)$} $line -> list]} {
        set sources {}
        # split, not list expansion: the names keep their escaped brackets
        foreach source [split [string trim $list] " "] {
          if {[regexp {^net:(.+)$} $source -> name]} {
            lappend sources $name
          }
        }
      } elseif {[regexp {^\s*bbox = (.*)$} $line -> where]} {
        if {[llength [lmap name $sources {if {[dict exists $routed $name]} {set name} else continue}]]} {
          lappend markers [list $type $sources $where]
        }
      } elseif {[string trim $line] ne ""} {
        close $channel
        error "eco: line of $tag.check_$index.rpt not understood: $line"
      }
    }
    close $channel
  }
  return [lsort -unique $markers]
}

proc expand {box other} {
  if {![llength $box]} {
    return $other
  }
  lassign $box x0 y0 x1 y1
  lassign $other a0 b0 a1 b1
  return [list [expr {min($x0, $a0)}] [expr {min($y0, $b0)}] [expr {max($x1, $a1)}] [expr {max($y1, $b1)}]]
}
