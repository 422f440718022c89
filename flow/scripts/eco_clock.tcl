# clock trims on the extracted parasitics of the routed block: register clock pads and memory branches
source flow/scripts/clock_balance.tcl

proc flavour_swap {inst from to} {
  set name [[$inst getMaster] getName]
  if {![regsub "_ASAP7_75t_$from\$" $name "_ASAP7_75t_$to" twin]} {
    return 0
  }
  set master [[ord::get_db] findMaster $twin]
  if {$master eq "NULL"} {
    return 0
  }
  $inst swapMaster $master
  return 1
}

# pads from the port inwards
proc axi_pads {} {
  set pads {}
  set net [[$::block findBTerm axi_clk] getNet]
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match axi_clk_pad_* [[$iterm getInst] getName]]} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} break
    lappend pads $next
    set net [[$next findITerm Y] getNet]
  }
  return $pads
}

# Returns the nets whose pins changed. A pad comes out while its measured delay at SS and FF brings both
# corners nearer, and then pads move from SLVT to LVT, which delays SS about twice as much as FF, as long as
# that brings them nearer. Only the port's net changes its pins, since the pads stand next to each other at
# the port.
proc trim_axi_pads {log} {
  global axi_pins core_mean
  lassign [clock_latencies core_clk] pins core_mean
  lassign [clock_latencies axi_clk] pins means
  set axi_pins [dict keys $pins]
  set changed {}
  lassign [axi_offsets] slow fast
  puts $log [format "axi_clk: %d pads, %+.1f ps at SS, %+.1f ps at FF" [llength [axi_pads]] $slow $fast]
  if {max(abs($slow), abs($fast)) <= 4} {
    flush $log
    return $changed
  }

  # the effect of taking the port's pad out, from its delay, and of one pad more on LVT, by trial
  set pad [lindex [axi_pads] 0]
  set removal [lmap corner {slow fast} {
    expr {[pin_arrival "[$pad getName]/Y" axi_clk $corner] - [pin_arrival "[$pad getName]/A" axi_clk $corner]}
  }]
  set swap {0 0}
  set candidates [lmap pad [axi_pads] {if {[string match *_SL [[$pad getMaster] getName]]} {set pad} else continue}]
  if {[llength $candidates]} {
    flavour_swap [lindex $candidates end] SL L
    lassign [axi_offsets] trial_slow trial_fast
    flavour_swap [lindex $candidates end] L SL
    set swap [list [expr {$trial_slow - $slow}] [expr {$trial_fast - $fast}]]
  }
  set best ""
  foreach out {0 1 2} {
    if {$out >= [llength [axi_pads]]} break
    for {set count 0} {$count <= [llength $candidates] - $out} {incr count} {
      set predicted_slow [expr {$slow - $out * [lindex $removal 0] + $count * [lindex $swap 0]}]
      set predicted_fast [expr {$fast - $out * [lindex $removal 1] + $count * [lindex $swap 1]}]
      set cost [expr {max(abs($predicted_slow), abs($predicted_fast))}]
      if {$best eq "" || $cost < [lindex $best 0] - 0.5} {
        set best [list $cost $out $count $predicted_slow $predicted_fast]
      }
    }
  }
  lassign $best cost out count predicted_slow predicted_fast
  puts $log [format "axi_clk: %d pads out and %d on LVT predicted to give %+.1f ps at SS, %+.1f ps at FF" \
    $out $count $predicted_slow $predicted_fast]

  # the pads next to the registers go to LVT, so that the ones at the port can come out
  for {set index 0} {$index < $out} {incr index} {
    remove_pad [lindex [axi_pads] 0]
    set changed [list [[[$::block findBTerm axi_clk] getNet] getName]]
  }
  foreach pad [lrange [lreverse [axi_pads]] 0 [expr {$count - 1}]] {
    flavour_swap $pad SL L
  }
  lassign [axi_offsets] slow fast
  puts $log [format "axi_clk: %d pads, %+.1f ps at SS, %+.1f ps at FF" [llength [axi_pads]] $slow $fast]
  flush $log
  return $changed
}

# Memory branches off their 50 to 70 ps lead at SS by more than 5 ps move a stage or their tap between SLVT
# and LVT, which keeps the footprint and the wires.
proc trim_memory_flavours {log} {
  set branches {}
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set tap [$::block findInst "${name}_clock_tap"]
    if {$tap eq "NULL"} {
      error "$name has no clock tap"
    }
    set stages [list $tap]
    set net [[$tap findITerm A] getNet]
    while {1} {
      set driver [net_driver $net]
      if {$driver eq "" || [string first "${name}_clock_delay_" [[$driver getInst] getName]] != 0} break
      lappend stages [$driver getInst]
      set net [[[$driver getInst] findITerm A] getNet]
    }
    dict set branches $name $stages
  }
  for {set round 1} {$round <= 4} {incr round} {
    lassign [clock_latencies core_clk] pins means
    set target [dict get $means slow]
    set leads {}
    set moves {}
    dict for {name stages} $branches {
      set lead [memory_lead [list [lindex $stages 0]] $target]
      lappend leads [format %.1f $lead]
      if {$lead > $::memory_lead + 5} {
        foreach stage $stages {
          if {[string match *_SL [[$stage getMaster] getName]]} {
            lappend moves $stage SL L
            break
          }
        }
      } elseif {$lead < $::memory_lead - 5} {
        foreach stage $stages {
          if {[string match *_L [[$stage getMaster] getName]]} {
            lappend moves $stage L SL
            break
          }
        }
      }
    }
    puts $log "memory leads round $round: $leads ps, [expr {[llength $moves] / 3}] swaps"
    flush $log
    if {![llength $moves]} break
    foreach {stage from to} $moves {
      flavour_swap $stage $from $to
    }
  }
}
