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

source flow/scripts/eco_route.tcl

set routed {}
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
  set routed [route_held $touched $clear $report $route_report]

  # fill, then the supplies of the new cells
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
}

# Rounds: the router's checker reads the routed nets of each round, and the nets at its markers, with their
# partners, are routed again in a session of their own, with every other net held. A marker that the router
# itself leaves against a held net is found the same way, and its held partner is routed in the next round.
# On the route of commit 35f27d9 the markers fell 19, 6, 3, 2, 0 over five rounds, so eight are allowed.
set round 1
set database $report.round1.odb
write_db $database
if {[llength $routed]} {
  write_def $report.round1.def
}
while {[llength $routed]} {
  set markers [check_routed $database $routed $report.round$round]
  set channel [open $report.route.rpt a]
  puts $channel "round $round: the router's checker on [llength $routed] routed nets finds [llength $markers] markers"
  foreach marker $markers {
    lassign $marker type nets where
    puts $channel "  $type: [join $nets { and }] at $where"
  }
  close $channel
  if {![llength $markers]} break
  if {$round == 8} {
    error "eco: [llength $markers] markers remain after $round rounds, see $report.route.rpt"
  }
  set again {}
  foreach marker $markers {
    foreach name [lindex $marker 1] {
      set net [$block findNet $name]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set again $name 1
      }
    }
  }
  incr round
  set channel [open $report.round$round.nets w]
  puts $channel [join [dict keys $again] \n]
  close $channel
  exec env STAGE_INPUT=$database REROUTE_NETS=$report.round$round.nets REROUTE_TAG=$report.round$round \
    REROUTE_OUTPUT=$report.round$round.odb openroad -exit -no_init -no_splash -threads [sta::thread_count] \
    flow/scripts/eco_reroute.tcl > $report.round$round.log 2>@1
  set database $report.round$round.odb
  set routed [dict keys $again]
  # the nets that the round routed besides, beside its held nets
  set channel [open $report.round$round.route.rpt]
  foreach line [split [read $channel] \n] {
    if {[regexp {^  (\S.*)$} $line -> names]} {
      lappend routed {*}[split $names " "]
    }
  }
  close $channel
  set channel [open $report.route.rpt a]
  puts $channel "round $round: [llength $routed] nets routed again, see $report.round$round.route.rpt"
  close $channel
}

# The database of the last round is the stage's result; the session's own is that of the first round.
file copy -force $database $::env(FLOW_DIR)/final.odb
if {$round > 1} {
  file copy -force $report.round$round.def $::env(FLOW_DIR)/final.def
} elseif {[llength $routed]} {
  file copy -force $report.round1.def $::env(FLOW_DIR)/final.def
} else {
  write_def $::env(FLOW_DIR)/final.def
}

# the repaired design, extracted again; the stage's output is written last
extract $database $report.after
set text [timing_report $report.after.rpt]
set misses [violators $text]
puts "eco: after the repair [llength $misses] electrical misses under $slew_limit ps,\
  setup [worst_slack max] ps, hold [worst_slack min] ps"
file copy -force $database $::env(STAGE_OUTPUT)
