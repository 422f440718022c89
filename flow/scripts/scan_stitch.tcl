source flow/scripts/open.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The chains are stitched once the clock tree stands, so that each chain runs through one leaf clock net
# after another and a scan shift between neighbours sees almost no skew.
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc flow/frx_func.sdc
sta::set_propagated_clock [sta::find_clock core_clk]
sta::set_propagated_clock [sta::find_clock axi_clk]
estimate_parasitics -placement

# flops reached from a clock port, through buffers and clock gates
proc clocked_flops {port} {
  set found {}
  set frontier [list [[$::block findBTerm $port] getNet]]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
          lappend found $inst
        } elseif {[regexp {^(BUF|INV|ICG)} $master]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set frontier $next
  }

  # Sorted by name: an object's handle holds its address, which changes from run to run.
  set names [lsort -unique [lmap inst $found {$inst getName}]]
  return [lmap name $names {$::block findInst $name}]
}

set core_flops [clocked_flops clk]
set axi_flops [clocked_flops axi_clk]
set flop_count 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr flop_count
  }
}
if {[llength $core_flops] + [llength $axi_flops] != $flop_count} {
  error "clock trace found [llength $core_flops] + [llength $axi_flops] of $flop_count scan flops"
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Flops are grouped by their leaf clock net. A chain walks its groups in columns, north and south in turn
# from the south edge, where the scan ports are, and each group's flops in the same direction. An even count
# of columns brings the chain back to the south edge.
proc leaf_groups {flops} {
  set groups {}
  foreach inst $flops {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set found {}
  foreach {name members} $groups {
    set x 0
    set y 0
    foreach inst $members {
      lassign [centre $inst] inst_x inst_y
      incr x $inst_x
      incr y $inst_y
    }
    lappend found [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}] $members]
  }
  return $found
}

proc walk {groups columns} {
  set by_x [lsort -integer -index 0 $groups]
  set order {}
  set size [expr {double([llength $by_x]) / $columns}]
  for {set column 0} {$column < $columns} {incr column} {
    set part [lrange $by_x [expr {round($column * $size)}] [expr {round(($column + 1) * $size) - 1}]]
    set part [lsort -integer -index 1 $part]
    if {$column % 2} {
      set part [lreverse $part]
    }
    foreach group $part {
      set members [lsort -command {apply {{a b} {expr {[lindex [centre $a] 1] - [lindex [centre $b] 1]}}}} \
        [lindex $group 2]]
      if {$column % 2} {
        set members [lreverse $members]
      }
      lappend order {*}$members
    }
  }
  return $order
}

# core chains 0 to 14 in stripes from west to east, each taking whole groups up to an equal share of the
# flops, and chain 15 the register domain
set core_chains 15
set groups [lsort -integer -index 0 [leaf_groups $core_flops]]
set size [expr {double([llength $core_flops]) / $core_chains}]
set stripes [lrepeat $core_chains {}]
set count 0
foreach group $groups {
  set members [llength [lindex $group 2]]
  set stripe [expr {min($core_chains - 1, int(($count + $members / 2.0) / $size))}]
  lset stripes $stripe [concat [lindex $stripes $stripe] [list $group]]
  incr count $members
}
set chains {}
foreach stripe $stripes {
  lappend chains [walk $stripe 4]
}
lappend chains [walk [leaf_groups $axi_flops] 2]

# A chain that ends on a synchroniser's first stage would let the scan output sample the raw reset pin's
# flop, so that flop swaps places with the one ahead of it.
foreach index [lsearch -all -regexp [lmap chain $chains {[lindex $chain end] getName}] {_rst_sync\.first_stage}] {
  set chain [lindex $chains $index]
  lset chains $index [lreplace $chain end-1 end [lindex $chain end] [lindex $chain end-1]]
}

# stitching: scan_in[i] through a port buffer to the first SI, each QN to the next SI, the last QN to the
# output buffer of scan_out[i]. SDFHx1 has only QN, so every stage inverts the shifted data.
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

set report [open $::env(FLOW_DIR)/11_stitch.rpt w]
set order_file [open $::env(FLOW_DIR)/11_stitch.chains w]
set index 0
foreach chain $chains {
  set port [$block findBTerm "scan_in\[$index\]"]
  set port_net [$port getNet]
  set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$index"]
  set bbox [$port getBBox]
  $buffer setLocation [$bbox xMin] [$bbox yMin]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $port_net
  set net [odb::dbNet_create $block "scan_in_buffered_$index"]
  [$buffer findITerm Y] connect $net

  set length 0
  set crossings 0
  set previous ""
  foreach inst $chain {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    if {$previous ne ""} {
      lassign [centre $previous] x0 y0
      lassign [centre $inst] x1 y1
      set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
      if {[[$previous findITerm CLK] getNet] ne [[$inst findITerm CLK] getNet]} {
        incr crossings
      }
    }
    set net [output_net $inst]
    set previous $inst
  }

  set out_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set out_buffer ""
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set out_buffer [$iterm getInst]
    }
  }
  if {$out_buffer eq "" || ![string match BUF* [[$out_buffer getMaster] getName]]} {
    error "scan_out\[$index\] has no port buffer"
  }
  set tie_net [[$out_buffer findITerm A] getNet]
  [$out_buffer findITerm A] disconnect
  [$out_buffer findITerm A] connect $net
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    if {[string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $tie_net
  }

  set clock [expr {$index == 15 ? "axi_clk" : "core_clk"}]
  puts $report [format "chain %2d  %-8s %4d flops  %7.1f um  %3d leaf changes  first %s  last %s" $index $clock \
    [llength $chain] [expr {$length / double($dbu)}] $crossings [[lindex $chain 0] getName] [[lindex $chain end] getName]]
  puts $order_file "chain $index $clock [llength $chain] [lmap inst $chain {$inst getName}]"
  incr index
}
close $order_file

set lengths [lmap chain [lrange $chains 0 end-1] {llength $chain}]
puts $report "core chains [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops, register chain [llength [lindex $chains end]]"
close $report

# The new port buffers and long scan hops are repaired with a fifth of the slew limit to spare, since
# extraction after routing read up to 15% more than this estimate on the long nets.
detailed_placement
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 10
detailed_placement
check_placement -verbose
check_constraints

# The trees are trimmed again once the stitch has moved cells, and timing is then repaired against them.
source flow/scripts/clock_balance.tcl
set log [open $::env(FLOW_DIR)/11_stitch.clock.rpt w]
core_spread $log "after the stitch"
balance_gates 10 3 $log
find_memory_taps
trim_memory_taps 4 4 $log
pad_axi $log

set report $::env(FLOW_DIR)/11_stitch
report_worst_slack -max -digits 1 > $report.slack.rpt
report_worst_slack -min -digits 1 >> $report.slack.rpt
repair_timing -setup -setup_margin 10 -repair_tns 100

# The platform's list bars the HB delay cells with every other xp cell. Hold repair takes the LVT ones back,
# since one HB4xp67 gives the delay of two and a half BUFx2 at FF.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
repair_timing -hold -hold_margin 15
detailed_placement
estimate_parasitics -placement

# legalizing moves the taps and pads a little, so the last trim comes after it
core_spread $log "after repair"
trim_memory_taps 4 2 $log
pad_axi $log
repair_timing -hold -hold_margin 15
detailed_placement
check_placement -verbose
estimate_parasitics -placement
core_spread $log "stage end"
close $log

# reports
estimate_parasitics -placement
report_worst_slack -max -digits 1 >> $report.slack.rpt
report_tns -max -digits 1 >> $report.slack.rpt
report_worst_slack -min -digits 1 >> $report.slack.rpt
report_tns -min -digits 1 >> $report.slack.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 > $report.setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 > $report.hold.rpt
report_clock_skew -digits 1 > $report.skew.rpt
# where the hold buffers lie, by the pin at the end of each string of them
set places {}
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} continue
  set load ""
  set net [[$inst findITerm Y] getNet]
  while {$load eq ""} {
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[string match hold* [[$iterm getInst] getName]]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
      } else {
        set load $iterm
      }
    }
    if {$load eq "" && $next eq ""} break
    if {$load eq ""} {
      set net $next
    }
  }
  if {$load eq ""} {
    dict incr places "port"
    continue
  }
  set target [$load getInst]
  set master [[$target getMaster] getName]
  regexp {^(g_plane\\?\[\d\\?\]\.\w+|g_column\\?\[\d\\?\]|u_\w+|[^.]+)} [$target getName] -> unit
  regsub -all {\\?\[\d\\?\]} $unit {[*]} unit
  if {[string match SDFH* $master]} {
    dict incr places "$unit [[$load getMTerm] getName]"
  } elseif {[[$target getMaster] isBlock]} {
    dict incr places "$unit memory"
  } else {
    dict incr places "logic"
  }
}
set channel [open $report.hold_buffers.rpt w]
puts $channel "[tcl::mathop::+ {*}[dict values $places]] hold buffers, by the pin they end on"
foreach {place count} [lsort -stride 2 -index 1 -integer -decreasing $places] {
  puts $channel [format "%6d  %s" $count $place]
}
close $channel

report_design_area > $report.area.rpt
report_cell_usage -verbose -file $report.cells.json

write_db $::env(STAGE_OUTPUT)
