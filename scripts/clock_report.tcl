# openroad -exit -no_init scripts/clock_report.tcl, with FLOW_VARS, CLOCK_DB (database), CLOCK_CORNER (slow or fast),
# REPORT (output file) and optionally SPEF
source $::env(FLOW_VARS)
source $::env(PLATFORM_TCL)

# One corner a session: with both loaded, latencies mix the corners.
set corner $::env(CLOCK_CORNER)
set libraries [dict get [dict create slow $::env(SLOW_LIB_FILES) fast $::env(FAST_LIB_FILES)] $corner]
foreach lib $libraries {
  read_liberty $lib
}
read_db $::env(CLOCK_DB)
set ::clock_tree_built 1
source $::env(SET_RC_TCL)
set_wire_rc -clock -layer M5

# The clock estimate applies only to nets that are clocks when the parasitics are estimated, so the
# constraints come first. Estimated ahead of them, the clock nets took the signal estimate and axi_clk read
# 5 ps later against the core mean than in the flow, which pads it.
read_sdc flow/frx_func.sdc
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

set report [open $::env(REPORT) w]
puts $report "corner $corner, database $::env(CLOCK_DB)"
puts $report [format "%-10s %6s %9s %9s %9s %9s" clock sinks "min ps" "mean ps" "max ps" "skew ps"]

# latency of every flop's clock pin, the mean of early and late
set means {}
set all [::clock_arrival::latencies [::clock_arrival::macros]]
foreach clock {core_clk axi_clk} {
  if {![dict exists $all $clock]} {
    error "$clock reaches no register: the tree is missing or the clock is stopped"
  }
  set times {}
  dict for {pin corners} [dict get $all $clock] {
    lappend times [expr {[lindex [dict values $corners] 0] * 1e12}]
  }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  dict set means $clock $mean
  puts $report [format "%-10s %6d %9.1f %9.1f %9.1f %9.1f" $clock [llength $times] $low $mean $high [expr {$high - $low}]]
}
puts $report [format "axi_clk mean - core_clk mean %+.1f ps" [expr {[dict get $means axi_clk] - [dict get $means core_clk]}]]

# Memory clock pins against the core flops, measured behind their clock gates. A pin whose net is not driven
# by a gate stops the report. The log gets each gate's clock pin and the memory pin's slew.
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {wclk rclk} {
    set name "[$inst getName]/$pin"
    set gate ""
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
          set gate [$iterm getInst]
        }
      }
    }
    if {$gate eq ""} {
      error "$name is not driven by a clock gate"
    }
    set vertex [lindex [[sta::find_pin $name] vertices] 0]
    set times [::clock_arrival::at_vertex $vertex rise 1]
    set gate_times [::clock_arrival::at_vertex [lindex [[sta::find_pin "[$gate getName]/CLK"] vertices] 0] rise 1]
    if {![dict exists $times core_clk] || ![dict exists $gate_times core_clk]} {
      error "$name or its clock gate [$gate getName] has no core_clk arrival"
    }
    set time [expr {[lindex [dict values [dict get $times core_clk]] 0] * 1e12}]
    set gate_time [expr {[lindex [dict values [dict get $gate_times core_clk]] 0] * 1e12}]
    puts $report [format "%-36s %7.1f ps  %+6.1f ps from the core flops' mean" $name $time \
      [expr {$time - [dict get $means core_clk]}]]
    puts [format "%s through %s (%s): gate clock %.1f ps, pin %.1f ps, slew %.1f ps" $name [$gate getName] \
      [[$gate getMaster] getName] $gate_time $time \
      [expr {max([$vertex slew rise max], [$vertex slew fall max]) * 1e12}]]
  }
}

# slack at this corner
foreach side {max min} {
  set worst [sta::worst_slack_cmd $side]
  set total [sta::total_negative_slack_cmd $side]
  puts $report [format "%-5s WNS %8.1f ps  TNS %10.1f ps" [expr {$side eq "max" ? "setup" : "hold"}] \
    [expr {$worst * 1e12}] [expr {$total * 1e12}]]
}
close $report

report_clock_skew -digits 1
report_clock_latency -digits 1
