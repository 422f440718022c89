source flow/scripts/open.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

# every port that switches gets its own buffer, sized at the outputs for the 53 fF of the egress loads,
# since repair_design leaves port buffers at their size
buffer_ports -inputs
buffer_ports -outputs -buffer_cell BUFx4f_ASAP7_75t_L

# one tie cell for each tied pin, beside it, in place of the single tie cell that synthesis shares
repair_tie_fanout -separation 2 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 2 TIEHIx1_ASAP7_75t_L/H

# The scan enable reaches every scan flop and clock gate. It gets a tree of its own, built by halving the
# sinks across their longer spread: up to 24 pins on each leaf buffer and 6 buffers on each above, since a
# wider fanout at the top broke the slew limit on the long wires once routed. Left to repair_design the
# enable became a chain whose 90-pin leaves broke that limit too.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc halve {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [halve [lrange $sorted 0 $half-1] $limit] [halve [lrange $sorted $half end] $limit]]
}

set enable_port [$block findBTerm scan_en]
set root_net ""
foreach iterm [[$enable_port getNet] getITerms] {
  set inst [$iterm getInst]
  foreach output [$inst getITerms] {
    if {[$output isOutputSignal]} {
      set root_net [$output getNet]
    }
  }
}
if {$root_net eq "" || [llength [[$enable_port getNet] getITerms]] != 1} {
  error "scan_en has no single port buffer"
}

# buffers that placement put on the net are taken out first
set items {}
set spent {}
set frontier [list $root_net]
set removed 0
while {[llength $frontier]} {
  set next {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        incr removed
        if {$output ne "NULL"} {
          lappend next $output
        }
      } else {
        lappend items [list $iterm {*}[centre $inst]]
      }
    }
    if {$net ne $root_net} {
      foreach iterm [$net getITerms] {
        $iterm disconnect
      }
      lappend spent $net
    }
  }
  set frontier $next
}
# by name, since the order of handles follows their addresses and decides which ids the new nets reuse
foreach name [lsort -unique [lmap net $spent {$net getName}]] {
  odb::dbNet_destroy [$block findNet $name]
}
puts "repair: $removed buffers taken off scan_en"
set level 0
set sink_count [llength $items]
set limit 24
set master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
while {[llength $items] > 1} {
  set next {}
  set index 0
  foreach group [halve $items $limit] {
    set net [odb::dbNet_create $block "scan_en_tree_${level}_$index"]
    set buffer [odb::dbInst_create $block $master "scan_en_buffer_${level}_$index"]
    set x 0
    set y 0
    foreach item $group {
      lassign $item iterm item_x item_y
      $iterm disconnect
      $iterm connect $net
      incr x $item_x
      incr y $item_y
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    set nearest [lindex [lsort -integer -index 0 [lmap item $group {
      list [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}] {*}[lrange $item 1 2]
    }]] 0]
    lassign $nearest distance x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm Y] connect $net
    lappend next [list [$buffer findITerm A] $x $y]
    incr index
  }
  puts "repair: scan_en level $level, [llength $next] buffers"
  set items $next
  set limit 6
  set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
  incr level
}
[lindex $items 0 0] connect $root_net
puts "repair: scan_en tree of $level levels over $sink_count pins"
detailed_placement
estimate_parasitics -placement

# electrical repair with a fifth of the slew limit to spare, then setup against ideal clocks
repair_design -slew_margin 20 -cap_margin 10
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 10 -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose

# reports
estimate_parasitics -placement
set report $::env(FLOW_DIR)/9_repair
report_worst_slack -max -digits 1 > $report.slack.rpt
report_tns -digits 1 >> $report.slack.rpt
report_worst_slack -min -digits 1 >> $report.slack.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 -corner slow > $report.paths.rpt
report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] \
  -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout} -digits 1 \
  -corner slow > $report.register_paths.rpt

# worst setup slack at the data pins of each unit's flops, from the hierarchy kept in their names
set worst {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  regexp {^(g_plane\\?\[\d\\?\]\.\w+|g_column\\?\[\d\\?\]|u_\w+|[^.]+)} [$inst getName] -> unit
  regsub -all {\\?\[\d\\?\]} $unit {[*]} unit
  set slack [get_property [sta::find_pin [$inst getName]/D] slack_max]
  if {![dict exists $worst $unit] || $slack < [lindex [dict get $worst $unit] 0]} {
    dict set worst $unit [list $slack [$inst getName]]
  }
  dict incr flops $unit
}
set units [open $report.units.rpt w]
foreach unit [lsort [dict keys $worst]] {
  lassign [dict get $worst $unit] slack name
  puts $units [format "%-28s %6d flops  worst %8.1f ps  %s" $unit [dict get $flops $unit] $slack $name]
}
close $units
report_design_area > $report.area.rpt
report_cell_usage -verbose -file $report.cells.json

write_db $::env(STAGE_OUTPUT)
