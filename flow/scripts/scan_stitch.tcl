source flow/scripts/open.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Synthesis left 14 clock gates with the enable tied high (the status counters). OpenSTA passes no edge
# through such a gate, so its flops would stay untimed and get no hold repair: their flops move to the
# gate's input clock and the gate is removed, which changes no function.
set bypassed 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set enable [[$inst findITerm ENA] getNet]
  set tied 0
  foreach iterm [$enable getITerms] {
    if {[$iterm isOutputSignal] && [string match TIEHI* [[[$iterm getInst] getMaster] getName]]} {
      set tied 1
    }
  }
  if {!$tied} continue
  set clock [[$inst findITerm CLK] getNet]
  set gated [[$inst findITerm GCLK] getNet]
  odb::dbInst_destroy $inst
  foreach iterm [$gated getITerms] {
    $iterm disconnect
    $iterm connect $clock
  }
  odb::dbNet_destroy $gated
  incr bypassed
}
puts "stitch: $bypassed clock gates with a tied enable removed"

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
  return [lsort -unique $found]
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

# A stripe is cut into columns, walked north and south in turn from the south edge, where the scan ports
# are. An even count of columns brings the chain back to the south edge.
proc walk {flops columns} {
  set by_x [lsort -command {apply {{a b} {expr {[lindex [centre $a] 0] - [lindex [centre $b] 0]}}}} $flops]
  set order {}
  set size [expr {double([llength $by_x]) / $columns}]
  for {set column 0} {$column < $columns} {incr column} {
    set part [lrange $by_x [expr {round($column * $size)}] [expr {round(($column + 1) * $size) - 1}]]
    set part [lsort -command {apply {{a b} {expr {[lindex [centre $a] 1] - [lindex [centre $b] 1]}}}} $part]
    if {$column % 2} {
      set part [lreverse $part]
    }
    lappend order {*}$part
  }
  return $order
}

# core chains 0 to 14 in stripes of equal count from west to east, chain 15 the register domain
set core_chains 15
set by_x [lsort -command {apply {{a b} {expr {[lindex [centre $a] 0] - [lindex [centre $b] 0]}}}} $core_flops]
set size [expr {double([llength $by_x]) / $core_chains}]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  lappend chains [walk [lrange $by_x [expr {round($chain * $size)}] [expr {round(($chain + 1) * $size) - 1}]] 4]
}
lappend chains [walk $axi_flops 2]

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

set report [open $::env(FLOW_DIR)/10_stitch.rpt w]
set order_file [open $::env(FLOW_DIR)/10_stitch.chains w]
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
  set previous ""
  foreach inst $chain {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    if {$previous ne ""} {
      lassign [centre $previous] x0 y0
      lassign [centre $inst] x1 y1
      set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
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
  puts $report [format "chain %2d  %-8s %4d flops  %7.1f um  first %s  last %s" $index $clock [llength $chain] \
    [expr {$length / double($dbu)}] [[lindex $chain 0] getName] [[lindex $chain end] getName]]
  puts $order_file "chain $index $clock [llength $chain] [lmap inst $chain {$inst getName}]"
  incr index
}
close $order_file

set lengths [lmap chain [lrange $chains 0 end-1] {llength $chain}]
puts $report "core chains [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops, register chain [llength [lindex $chains end]]"
close $report

# the new port buffers and long scan nets
detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

check_constraints
write_db $::env(STAGE_OUTPUT)
