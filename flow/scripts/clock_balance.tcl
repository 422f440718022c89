# latency trimming after the tree is built: clock gate branches, memory taps and the register clock

# {register pin {corner ps}} and {corner ps} for the mean, from the same measure that the port budgets use
proc clock_latencies {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  set found {}
  dict for {pin corners} $pins {
    dict set found $pin [dict map {corner time} $corners {expr {$time * 1e12}}]
  }
  return [list $found [dict map {corner time} $means {expr {$time * 1e12}}]]
}

proc pin_arrival {pin_name clock {corner slow}} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [[sta::find_pin $pin_name] vertices] 0] rise 1]
  return [expr {[dict get $times $clock $corner] * 1e12}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# the clock gate above a register, or "" for a register on the free tree
proc clock_gate_of {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return $inst
    }
    if {![is_buffer $inst]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc centre_um {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# Clock gate branches. The tree builder balances a gated branch against the free tree coarsely: on this block
# whole gate groups landed 45 ps before and 45 ps after the core mean, while each group kept its own spread
# under 15 ps. So each gate's clock pin is moved instead. A late gate goes up the tree to the net whose
# arrival is nearest the one it needs. An early gate gets one delay buffer a round.
set clock_trim_count 0
proc balance_gates {tolerance rounds log} {
  for {set round 1} {$round <= $rounds} {incr round} {
    lassign [clock_latencies core_clk] pins means
    set target [dict get $means slow]
    set groups {}
    dict for {pin corners} $pins {
      set gate [clock_gate_of [sta::sta_to_db_pin $pin]]
      if {$gate ne ""} {
        dict lappend groups $gate [dict get $corners slow]
      }
    }
    set moves {}
    set collapses {}
    set pads {}
    set worst 0
    dict for {gate times} $groups {
      set offset [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $target}]
      set worst [expr {max($worst, abs($offset))}]
      if {abs($offset) <= $tolerance} continue
      set iterm [$gate findITerm CLK]
      if {$offset > 0} {
        # a lone buffer under the gate goes first, then the gate climbs over the buffers just above it
        set loads [lmap load [[[$gate findITerm GCLK] getNet] getITerms] {
          if {[$load isInputSignal]} {set load} else continue
        }]
        if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
          lappend collapses $gate [[lindex $loads 0] getInst]
          continue
        }
        set wanted [expr {[pin_arrival "[$gate getName]/CLK" core_clk] - $offset}]
        lassign [centre_um $gate] gate_x gate_y
        set net [$iterm getNet]
        set chosen ""
        while {1} {
          set driver [net_driver $net]
          if {$driver eq "" || ![is_buffer [$driver getInst]]} break
          set above [[[$driver getInst] findITerm A] getNet]
          set above_driver [net_driver $above]
          if {$above_driver eq ""} break
          lassign [centre_um [$above_driver getInst]] x y
          if {abs($x - $gate_x) + abs($y - $gate_y) > 20} break
          if {[pin_arrival "[[$driver getInst] getName]/A" core_clk] < $wanted - $tolerance} break
          set net $above
          set chosen $net
        }
        if {$chosen ne ""} {
          lappend moves $iterm $chosen
        }
      } else {
        lappend pads $gate
      }
    }

    # the netlist changes only once every arrival is read
    foreach {iterm net} $moves {
      $iterm disconnect
      $iterm connect $net
    }
    foreach {gate buffer} $collapses {
      set output [[$buffer findITerm Y] getNet]
      set gated [[$gate findITerm GCLK] getNet]
      foreach load [$output getITerms] {
        if {[$load isInputSignal]} {
          $load disconnect
          $load connect $gated
        }
      }
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
      $gate swapMaster [[ord::get_db] findMaster ICGx3_ASAP7_75t_L]
    }
    foreach gate $pads {
      lassign [centre_um $gate] x y
      while {[$::block findInst clock_trim_$::clock_trim_count] ne "NULL"} {
        incr ::clock_trim_count
      }
      insert_stage [new_stage BUFx4f_ASAP7_75t_L clock_trim_$::clock_trim_count $x [expr {$y + 0.27}]] \
        [$gate findITerm CLK]
    }
    set moved [expr {[llength $moves] / 2 + [llength $collapses] / 2}]
    set padded [llength $pads]
    puts $log [format "gates round %d: mean %.1f ps, worst gate group %+.1f ps, %d moved up, %d delayed" \
      $round $target $worst $moved $padded]
    flush $log
    if {$moved + $padded == 0} {
      dict for {gate times} $groups {
        set offset [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $target}]
        if {abs($offset) > $tolerance} {
          puts $log [format "  left at %+.1f ps: %s, %d registers, clock pin at %.1f ps" $offset [$gate getName] \
            [llength $times] [pin_arrival "[$gate getName]/CLK" core_clk]]
        }
      }
      break
    }
    detailed_placement
    estimate_parasitics -placement
  }
}

# spread of the core registers at the slow corner
proc core_spread {log label} {
  lassign [clock_latencies core_clk] pins means
  set times [lmap corners [dict values $pins] {dict get $corners slow}]
  puts $log [format "%s: core_clk mean %.1f ps, %.1f to %.1f ps, skew %.1f ps over %d registers" $label \
    [dict get $means slow] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
    [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}] [llength $times]]
  flush $log
}

# Memory branches. Each memory clock pin has its own clock gate, enabled by that port's access, and both gates
# of a memory sit beside its clock pins on one BUFx12f tap, fed by a chain of delay stages from a net of the
# free tree above the leaves. The chain is trimmed a stage and a size at a time until the memory pins, behind
# their gates, lead the core mean by 60 ps at the slow corner (design review R10 asks 50 to 70 ps).
set memory_lead 60
set stage_masters {BUFx12f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx12f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L
  BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L}

# the clock gate in front of a memory clock pin
proc memory_gate {memory pin} {
  set net [[$memory findITerm $pin] getNet]
  set driver [expr {$net eq "NULL" ? "" : [net_driver $net]}]
  if {$driver eq "" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
    error "[$memory getName]/$pin is not driven by a clock gate"
  }
  if {[llength [$net getITerms]] != 2} {
    error "[[$driver getInst] getName] drives more than [$memory getName]/$pin"
  }
  return [$driver getInst]
}

proc is_memory_gate {inst} {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    return 0
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}

# memory clock pins reached from a tap through its gates, by name
proc memory_pins {tap} {
  set names {}
  foreach iterm [[[$tap findITerm Y] getNet] getITerms] {
    set gate [$iterm getInst]
    if {![$iterm isInputSignal] || ![is_memory_gate $gate]} continue
    foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
      if {[[[$load getInst] getMaster] isBlock]} {
        lappend names "[[$load getInst] getName]/[[$load getMTerm] getName]"
      }
    }
  }
  if {[llength $names] != 2} {
    error "[$tap getName] reaches [llength $names] memory clock pins through its gates, not 2"
  }
  return [lsort $names]
}

proc pin_centre_um {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# nets of the free core tree that drive only buffers and gates, with the arrival at the driver's output
proc upper_nets {} {
  set found {}
  set frontier [list [[$::block findBTerm clk] getNet]]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      set leaf 0
      set below {}
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend below $output
          }
        } elseif {![string match ICG* [[$inst getMaster] getName]] || [is_memory_gate $inst]} {
          set leaf 1
        }
      }
      set driver [net_driver $net]
      if {$driver ne "" && [regexp {_clock_delay_|_clock_tap$|^clock_trim_} [[$driver getInst] getName]]} {
        set leaf 1
      }
      if {!$leaf && $driver ne "" && [llength $below]} {
        set name "[[$driver getInst] getName]/Y"
        lappend found [list $net [pin_arrival $name core_clk] {*}[centre_um [$driver getInst]]]
      }
      lappend next {*}$below
    }
    set frontier $next
  }
  return $found
}

# a buffer put in front of one load pin
proc insert_stage {stage iterm} {
  set net [$iterm getNet]
  set output [odb::dbNet_create $::block "[$stage getName]_out"]
  $output setSigType CLOCK
  $iterm disconnect
  $iterm connect $output
  [$stage findITerm A] connect $net
  [$stage findITerm Y] connect $output
}

proc new_stage {master_name name x y} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master_name] $name]
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# memory: {tap pin_x pin_y source chain}, chain from the source net to the tap
proc connect_chain {memory} {
  lassign $memory tap pin_x pin_y source chain
  set net $source
  set index 0
  foreach stage $chain {
    set input [$stage findITerm A]
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect $net
    set output [$stage findITerm Y]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $::block "[$stage getName]_out"]
      $net setSigType CLOCK
      $output connect $net
    }
    incr index
  }
  set input [$tap findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect $net
}

proc remove_stage {stage} {
  set output [[$stage findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    $iterm disconnect
  }
  odb::dbNet_destroy $output
  odb::dbInst_destroy $stage
}

proc add_stage {memory_name x y} {
  set index 0
  while {[$::block findInst "${memory_name}_clock_delay_$index"] ne "NULL"} {
    incr index
  }
  return [new_stage BUFx4f_ASAP7_75t_L "${memory_name}_clock_delay_$index" $x $y]
}

# A branch is predicted at 0.2 ps a micron from its source, 20 ps a stage and 80 ps for the tap and gate; the
# correction is what the last measure of the same memory added to that.
proc branch_delay {distance stages} {
  return [expr {0.2 * $distance + 20.0 * $stages + 80.0}]
}

proc choose_source {candidates pin_x pin_y wanted correction} {
  set best ""
  foreach candidate $candidates {
    lassign $candidate net time x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    set stages [expr {max(0, round(($wanted - $correction - $time - [branch_delay $distance 0]) / 20.0))}]
    set predicted [expr {$time + [branch_delay $distance $stages] + $correction}]
    set cost [expr {abs($predicted - $wanted) + $distance / 20.0 + $stages}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $net $stages $x $y]
    }
  }
  return [lrange $best 1 end]
}

# a new chain from the chosen source, its stages spread along the way to the tap
proc rebuild_branch {name memory candidates wanted correction} {
  lassign $memory tap pin_x pin_y source chain
  foreach stage $chain {
    remove_stage $stage
  }
  lassign [choose_source $candidates $pin_x $pin_y $wanted $correction] source stages source_x source_y
  lassign [centre_um $tap] tap_x tap_y
  set chain {}
  for {set stage 0} {$stage < $stages} {incr stage} {
    set fraction [expr {($stage + 1.0) / ($stages + 1.0)}]
    lappend chain [add_stage $name [expr {$source_x + ($tap_x - $source_x) * $fraction}] \
      [expr {$source_y + ($tap_y - $source_y) * $fraction}]]
  }
  set memory [list $tap $pin_x $pin_y $source $chain]
  connect_chain $memory
  return $memory
}

# lead of a memory's clock pins over the core mean at the slow corner, in ps, their mean and each pin's
proc memory_leads {memory target} {
  set leads {}
  foreach name [memory_pins [lindex $memory 0]] {
    dict set leads [lindex [split $name /] end] [expr {$target - [pin_arrival $name core_clk]}]
  }
  return $leads
}

proc memory_lead {memory target} {
  set leads [dict values [memory_leads $memory $target]]
  return [expr {[tcl::mathop::+ {*}$leads] / [llength $leads]}]
}

# worst slew at a pin at the slow corner, in ps
proc pin_slew {pin_name} {
  sta::worst_slack_cmd max
  set vertex [lindex [[sta::find_pin $pin_name] vertices] 0]
  return [expr {max([$vertex slew rise max], [$vertex slew fall max]) * 1e12}]
}

# Each gate drives one memory pin of 25 fF, where the ICGx1 of the netlist gives about 310 ps of slew at SS.
# Every gate takes the weakest size, LVT before SLVT, that keeps its pin under the sign-off's clock pin slew
# of 60 ps with a tenth to spare.
set memory_slew 54
set gate_masters {}
foreach flavour {L SL} {
  foreach size {ICGx2 ICGx3 ICGx4 ICGx5 ICGx5p33DC ICGx6p67DC ICGx8DC} {
    lappend gate_masters ${size}_ASAP7_75t_$flavour
  }
}

proc size_memory_gates {log} {
  set open {}
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin {wclk rclk} {
      lappend open [memory_gate $inst $pin] "[$inst getName]/$pin"
    }
  }
  foreach master $::gate_masters {
    set still {}
    foreach {gate pin} $open {
      if {[pin_slew $pin] > $::memory_slew} {
        lappend still $gate $pin
      }
    }
    set open $still
    if {![llength $open]} break
    foreach {gate pin} $open {
      $gate swapMaster [[ord::get_db] findMaster $master]
    }
    estimate_parasitics -placement
  }
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set sizes {}
    foreach pin {wclk rclk} {
      lappend sizes [regsub {_ASAP7_75t} [[[memory_gate $inst $pin] getMaster] getName] {}] \
        [pin_slew "[$inst getName]/$pin"]
    }
    puts $log [format "  %-24s gates %s and %s, slew at wclk %.1f ps and rclk %.1f ps" [$inst getName] \
      {*}[lmap index {0 2 1 3} {lindex $sizes $index}]]
  }
  foreach {gate pin} $open {
    puts $log [format "  %s left at %.1f ps by the strongest gate" $pin [pin_slew $pin]]
  }
  flush $log
}

# The gates go beside the clock pins on the memory's west edge, each in the row of its own pin, and the tap
# to their west. The legalizer moves them to the nearest free sites.
proc build_memory_taps {log} {
  global memories
  lassign [clock_latencies core_clk] pins means
  set target [expr {[dict get $means slow] - $::memory_lead}]
  set candidates [upper_nets]
  set memories {}
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    lassign [pin_centre_um [$inst findITerm wclk]] pin_x pin_y
    set tap [new_stage BUFx12f_ASAP7_75t_L "${name}_clock_tap" [expr {$pin_x - 6.0}] [expr {$pin_y - 0.135}]]
    set net [odb::dbNet_create $::block "${name}_clock"]
    $net setSigType CLOCK
    [$tap findITerm Y] connect $net
    foreach pin {wclk rclk} {
      set gate [memory_gate $inst $pin]
      lassign [pin_centre_um [$inst findITerm $pin]] x y
      $gate setLocation [expr {round(($x - 1.0) * $::dbu) - [[$gate getMaster] getWidth]}] \
        [expr {round(($y - 0.135) * $::dbu)}]
      [$gate findITerm CLK] connect $net
    }
    set memory [rebuild_branch $name [list $tap $pin_x $pin_y "" {}] $candidates $target 0]
    dict set memories $name $memory
  }
  detailed_placement
  estimate_parasitics -placement
  puts $log "memory gates:"
  size_memory_gates $log
  detailed_placement
  estimate_parasitics -placement
  trim_memory_taps 4 8 $log
}

# the taps and chains that an earlier stage built, found again by their names, with both gates on the tap
proc find_memory_taps {} {
  global memories
  set memories {}
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set tap [$::block findInst "${name}_clock_tap"]
    if {$tap eq "NULL"} {
      error "$name has no clock tap"
    }
    foreach pin {wclk rclk} {
      set gate [memory_gate $inst $pin]
      if {[[$gate findITerm CLK] getNet] ne [[$tap findITerm Y] getNet]} {
        error "[$gate getName] in front of $name/$pin is not on the clock tap"
      }
    }
    set chain {}
    set net [[$tap findITerm A] getNet]
    while {1} {
      set driver [net_driver $net]
      if {$driver eq "" || ![string match "${name}_clock_delay_*" [[$driver getInst] getName]]} break
      set chain [linsert $chain 0 [$driver getInst]]
      set net [[[$driver getInst] findITerm A] getNet]
    }
    dict set memories $name [list $tap {*}[pin_centre_um [$inst findITerm wclk]] $net $chain]
  }
}

# Each round changes each memory by one step: a stage more or less when it is off by more than 11 ps, else
# the size of its first stage, or a stage of the fastest size.
proc trim_memory_taps {tolerance rounds log} {
  global memories
  set sizes $::stage_masters
  for {set round 1} {$round <= $rounds} {incr round} {
    lassign [clock_latencies core_clk] pins means
    set target [dict get $means slow]
    set upper [upper_nets]
    set changed 0
    set leads {}
    set errors {}
    dict for {name memory} $memories {
      set lead [memory_lead $memory $target]
      lappend leads [format %.1f $lead]
      lassign $memory tap pin_x pin_y source chain
      set driver [net_driver $source]
      lassign [centre_um [$driver getInst]] x y
      dict set errors $name [list [expr {$lead - $::memory_lead}] [pin_arrival "[$tap getName]/A" core_clk] \
        [pin_arrival "[[$driver getInst] getName]/Y" core_clk] [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
    }
    dict for {name memory} $memories {
      lassign $memory tap pin_x pin_y source chain
      lassign [dict get $errors $name] error now at_source distance
      if {abs($error) <= $tolerance} continue
      incr changed
      if {abs($error) > 11} {
        set correction [expr {$now - $at_source - [branch_delay $distance [llength $chain]]}]
        set memory [rebuild_branch $name $memory $upper [expr {$now + $error}] $correction]
        dict set memories $name $memory
        continue
      } else {
        # fine step: one stage a size slower or faster, else a fast stage more or a stronger tap
        set resized 0
        foreach stage $chain {
          set index [lsearch $sizes [[$stage getMaster] getName]]
          set index [expr {$error > 0 ? $index + 1 : $index - 1}]
          if {$index >= 0 && $index < [llength $sizes]} {
            $stage swapMaster [[ord::get_db] findMaster [lindex $sizes $index]]
            set resized 1
            break
          }
        }
        if {!$resized && $error > 0} {
          lassign [centre_um $tap] tap_x tap_y
          set stage [add_stage $name [expr {$tap_x - 2.0}] $tap_y]
          $stage swapMaster [[ord::get_db] findMaster [lindex $sizes 0]]
          lappend chain $stage
        } elseif {!$resized} {
          set taps {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx16f_ASAP7_75t_SL}
          set index [lsearch $taps [[$tap getMaster] getName]]
          if {$index == [llength $taps] - 1} {
            incr changed -1
            continue
          }
          $tap swapMaster [[ord::get_db] findMaster [lindex $taps $index+1]]
        }
      }
      set memory [list $tap $pin_x $pin_y $source $chain]
      connect_chain $memory
      dict set memories $name $memory
    }
    puts $log "memory round $round: leads $leads ps, $changed changed"
    flush $log
    if {!$changed} break
    detailed_placement
    estimate_parasitics -placement
  }

  # A changed connection drops the estimated parasitics of its net, so the branches are listed only once
  # the last round has been legalized and estimated again.
  lassign [clock_latencies core_clk] pins means
  set target [dict get $means slow]
  dict for {name memory} $memories {
    lassign $memory tap pin_x pin_y source chain
    set driver [net_driver $source]
    lassign [centre_um [$driver getInst]] x y
    set leads [memory_leads $memory $target]
    puts $log [format "  %-24s wclk %.1f, rclk %.1f ps ahead, from %s (%.1f ps, %.0f um away), stages %s" $name \
      [dict get $leads wclk] [dict get $leads rclk] [[$driver getInst] getName] \
      [pin_arrival "[[$driver getInst] getName]/Y" core_clk] [expr {abs($x - $pin_x) + abs($y - $pin_y)}] \
      [lmap stage $chain {regsub {_ASAP7_75t_L} [[$stage getMaster] getName] {}}]]
  }
  flush $log
}

# The register tree is small, so it is padded at its root until its mean meets the core mean at both corners.
# The pads form a chain at the port.
proc pad_axi {log} {
  global axi_pins core_mean
  lassign [clock_latencies core_clk] pins core_mean
  lassign [clock_latencies axi_clk] pins means
  set axi_pins [dict keys $pins]
  set pads [lsort -dictionary [lmap inst [$::block getInsts] {
    if {[string match axi_clk_pad_* [$inst getName]]} {$inst getName} else continue
  }]]

  # whole pads, as many at once as the last measured pad delay asks for
  set step 16.0
  for {set round 1} {$round <= 6} {incr round} {
    lassign [axi_offsets] slow fast
    puts $log [format "axi_clk round %d: %d pads, %+.1f ps at SS, %+.1f ps at FF" $round [llength $pads] $slow $fast]
    flush $log
    if {abs($slow) <= 8} break
    set count [expr {max(1, round(abs($slow) / $step))}]
    for {set pad 0} {$pad < $count} {incr pad} {
      if {$slow < 0} {
        lappend pads [add_axi_pad]
      } elseif {[llength $pads]} {
        remove_pad [port_pad]
        set pads [lrange $pads 0 end-1]
      }
    }
    estimate_parasitics -placement
    lassign [axi_offsets] new_slow new_fast
    set step [expr {max(8.0, abs($new_slow - $slow) / $count)}]
    if {[llength $pads] == 0 && $slow > 0} break
  }

  # Fine step: the pad next to the port takes the size and threshold voltage that bring both corners nearest,
  # and so does one more pad when it helps. The pads are SLVT because their delay falls from SS to FF by the
  # same share as the core tree's, about 40%, where LVT pads fell by 43% and left FF 11 ps behind.
  set variants {}
  foreach size {BUFx2 BUFx4f BUFx12f} {
    foreach flavour {L SL} {
      lappend variants ${size}_ASAP7_75t_$flavour
    }
  }
  if {[llength $pads]} {
    set best ""
    set first [port_pad]
    set original [[$first getMaster] getName]
    foreach extra {0 1} {
      if {$extra} {
        $first swapMaster [[ord::get_db] findMaster $original]
        lappend pads [add_axi_pad]
      }
      set pad [port_pad]
      foreach master $variants {
        $pad swapMaster [[ord::get_db] findMaster $master]
        estimate_parasitics -placement
        lassign [axi_offsets] slow fast
        set cost [expr {max(abs($slow), abs($fast))}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $extra $master]
        }
      }
    }
    lassign $best cost extra master
    if {!$extra} {
      remove_pad [port_pad]
      set pads [lrange $pads 0 end-1]
    }
    [port_pad] swapMaster [[ord::get_db] findMaster $master]
  }
  detailed_placement
  estimate_parasitics -placement
  lassign [axi_offsets] slow fast
  puts $log [format "axi_clk final: %d pads, %+.1f ps at SS, %+.1f ps at FF" [llength $pads] $slow $fast]
  flush $log
}

# the register clock's mean less the core mean, at SS and FF; the core mean was read before the padding,
# which does not change it
proc axi_offsets {} {
  global axi_pins core_mean
  sta::worst_slack_cmd max
  set sums {slow 0.0 fast 0.0}
  foreach pin $axi_pins {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    foreach corner {slow fast} {
      dict set sums $corner [expr {[dict get $sums $corner] + [dict get $times axi_clk $corner] * 1e12}]
    }
  }
  return [lmap corner {slow fast} {
    expr {[dict get $sums $corner] / [llength $axi_pins] - [dict get $core_mean $corner]}
  }]
}

proc add_axi_pad {} {
  set port [$::block findBTerm axi_clk]
  set box [$port getBBox]
  set index 0
  while {[$::block findInst axi_clk_pad_$index] ne "NULL"} {
    incr index
  }
  set pad [new_stage BUFx4f_ASAP7_75t_SL axi_clk_pad_$index [expr {[$box xMin] / double($::dbu)}] \
    [expr {[$box yMax] / double($::dbu) + 1.0}]]
  set net [$port getNet]
  # the net takes a name of its own: one named like its pad loses its parasitics in the netlist and SPEF
  set output [odb::dbNet_create $::block "axi_clk_pad_${index}_net"]
  $output setSigType CLOCK
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $output
  }
  [$pad findITerm A] connect $net
  [$pad findITerm Y] connect $output
  return axi_clk_pad_$index
}

# the pad whose input is the port
proc port_pad {} {
  foreach iterm [[[$::block findBTerm axi_clk] getNet] getITerms] {
    if {[string match axi_clk_pad_* [[$iterm getInst] getName]]} {
      return [$iterm getInst]
    }
  }
  error "axi_clk has no pad at its port"
}

proc remove_pad {pad} {
  set input [[$pad findITerm A] getNet]
  set output [[$pad findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $output
}
