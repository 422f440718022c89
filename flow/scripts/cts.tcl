source flow/scripts/open.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Clock wires are routed on M5, whose resistance is well below the platform's clock estimate.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# The memories come off the tree before it is built, so that they get no macro tree of their own, and are
# tapped from it afterwards.
set core_clock [[$block findBTerm clk] getNet]
set memory_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {wclk rclk} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne $core_clock} {
      error "[$inst getName]/$pin is not on clk"
    }
    $iterm disconnect
    lappend memory_clocks $iterm
  }
}

# trees
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list BUFx12f_ASAP7_75t_L \
  -sink_clustering_enable -repair_clock_nets

# clock wires on M5 for the timing after the tree
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set ::clock_tree_built 1
set core_clk [sta::find_clock core_clk]
set axi_clk [sta::find_clock axi_clk]
sta::set_propagated_clock $core_clk
sta::set_propagated_clock $axi_clk

# mean latency of a clock's flops at the slow corner, in ps
proc mean_latency {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  return [expr {[dict get $means slow] * 1e12}]
}

# arrival of the clock at a pin at the slow corner, in ps
proc arrival {pin_name clock} {
  sta::worst_slack_cmd max
  set vertex [lindex [[sta::find_pin $pin_name] vertices] 0]
  set times [::clock_arrival::at_vertex $vertex rise 1]
  return [expr {[dict get $times $clock slow] * 1e12}]
}

# every net of the ungated core tree, with the driving pin
proc tree_nets {port} {
  set found {}
  set frontier [list [[$::block findBTerm $port] getNet]]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
        set output [$inst findITerm Y]
        if {[$output getNet] eq "NULL"} continue
        lappend found [list [$output getNet] "[$inst getName]/Y" [$inst getLocation]]
        lappend next [$output getNet]
      }
    }
    set frontier $next
  }
  return $found
}

# Memory taps: each memory's clock pins get a buffer of their own, fed from the tree net whose arrival
# brings them closest to 60 ps ahead of the flops' mean. Nearby nets are preferred (1 ps per 5 um). The
# buffer's delay is guessed first and then measured, and the choice is made again with the measured delay.
# The two clock pins take 25 fF each: a BUFx4f tap gave them 79 ps of slew at typical, over the 60 ps limit.
set flop_mean [mean_latency core_clk]
set tap_target [expr {$flop_mean - 60}]
set tap_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set candidates {}
foreach entry [tree_nets clk] {
  lassign $entry net driver location
  lappend candidates [list $net $driver [arrival $driver core_clk] $location]
}

proc best_tap {pin_x pin_y target} {
  set best ""
  foreach candidate $::candidates {
    lassign $candidate net driver time location
    set distance [expr {(abs([lindex $location 0] - $pin_x) + abs([lindex $location 1] - $pin_y)) / double($::dbu)}]
    set cost [expr {abs($time - $target) + $distance / 5.0}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $net $driver]
    }
  }
  return [lrange $best 1 2]
}

set taps {}
foreach {write_clock read_clock} $memory_clocks {
  set memory [$write_clock getInst]
  set box [$write_clock getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set tap [odb::dbInst_create $block $tap_master "[$memory getName]_clock_tap"]
  $tap setLocation [expr {$pin_x - [$tap_master getWidth] - [to_dbu 1.08]}] [expr {$pin_y - [$tap_master getHeight] / 2}]
  $tap setPlacementStatus PLACED
  set net [odb::dbNet_create $block "[$memory getName]_clock"]
  $net setSigType CLOCK
  [$tap findITerm Y] connect $net
  $write_clock connect $net
  $read_clock connect $net
  lassign [best_tap $pin_x $pin_y [expr {$tap_target - 70}]] source driver
  [$tap findITerm A] connect $source
  lappend taps [list $tap $write_clock $pin_x $pin_y $driver]
}
detailed_placement
estimate_parasitics -placement
foreach entry $taps {
  lassign $entry tap write_clock pin_x pin_y driver
  set name "[[$write_clock getInst] getName]/wclk"
  set delay [expr {[arrival $name core_clk] - [arrival $driver core_clk]}]
  lassign [best_tap $pin_x $pin_y [expr {$tap_target - $delay}]] source driver
  [$tap findITerm A] disconnect
  [$tap findITerm A] connect $source
}
estimate_parasitics -placement

set report [open $::env(FLOW_DIR)/10_cts.taps.rpt w]
puts $report [format "core flops mean latency %.1f ps at the slow corner, memory target %.1f ps" $flop_mean $tap_target]
foreach entry $taps {
  set name "[[[lindex $entry 1] getInst] getName]/wclk"
  set time [arrival $name core_clk]
  puts $report [format "%-36s %7.1f ps  %+6.1f ps from the flops' mean" $name $time [expr {$time - $flop_mean}]]
}

# The register tree is small, so it is padded at its root with buffers until its flops' mean latency
# reaches that of the core tree at the slow corner.
set pad_master BUFx4f_ASAP7_75t_L
set axi_port [$block findBTerm axi_clk]
set pads 0
set core_mean [mean_latency core_clk]
set axi_mean [mean_latency axi_clk]
puts $report [format "axi_clk before padding %.1f ps, core_clk %.1f ps" $axi_mean $core_mean]
while {$axi_mean < $core_mean - 8} {
  set box [$axi_port getBBox]
  insert_buffer -buffer_cell $pad_master -net [[$axi_port getNet] getName] \
    -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMax] / double($dbu) + 1.0}]] \
    -buffer_name axi_clk_pad_$pads -net_name axi_clk_pad_$pads
  incr pads
  estimate_parasitics -placement
  set axi_mean [mean_latency axi_clk]
  if {$pads > 40} {
    error "axi_clk padding does not converge ($axi_mean ps against $core_mean ps)"
  }
}
puts $report [format "axi_clk after %d pad buffers %.1f ps, core_clk %.1f ps" $pads $axi_mean $core_mean]
close $report
detailed_placement

# Port budgets follow the tree, so the constraints are read again with it built.
estimate_parasitics -placement
read_sdc flow/frx_func.sdc
check_constraints

set report $::env(FLOW_DIR)/10_cts
report_worst_slack -max -digits 1 > $report.slack.rpt
report_worst_slack -min -digits 1 >> $report.slack.rpt
report_clock_skew -digits 1 > $report.skew.rpt

write_db $::env(STAGE_OUTPUT)
