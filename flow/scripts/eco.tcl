source flow/scripts/open.tcl
set ::clock_tree_built 1
read_sdc flow/frx_func.sdc
set report $::env(FLOW_DIR)/13_eco

# Timing and slew of the routed design, extracted with the platform's rules as the sign-off reads it. The
# extraction runs in a session of its own: in this one it rewrote the wires' encoding, and the DEF written
# afterwards lost six M2 segments that the database kept. Its SPEF is read for each corner, since an
# extraction in a session of two corners annotated only one of them (hold read -23.8 ps at FF, where the
# sign-off has +7.4 ps).
set extraction [open $report.extract.tcl w]
puts $extraction "read_db $::env(STAGE_INPUT)"
puts $extraction "extract_parasitics -ext_model_file $::env(RCX_RULES)"
puts $extraction "write_spef $report.spef"
close $extraction
exec openroad -exit -no_init -no_splash -threads [sta::thread_count] $report.extract.tcl > $report.extract.log 2>@1
foreach corner {slow fast} {
  read_spef -corner $corner $report.spef
}

proc slew_report {file} {
  utl::redirectStringBegin
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_check_types -max_slew -max_capacitance -violators
  set text [utl::redirectStringEnd]
  set channel [open $file w]
  puts $channel $text
  close $channel
  return $text
}

# An incremental route of a few repaired nets made the router take up the whole block again (0.8 million
# markers in its first pass), so the slew misses are mended in place. The driver of each net over the limit
# moves to its SLVT twin, which has the same footprint and pins, so that no wire changes.
set swapped {}
# a margin of 10 ps under the 320 ps limit, since the sign-off read 0.4 ps more than this session on one pin
set_max_transition 310 [current_design]
foreach round {1 2} {
  set text [slew_report $report.before_$round.rpt]
  set drivers {}
  foreach line [split $text \n] {
    if {![regexp {^(\S+)/(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> inst_name pin_name]} continue
    set iterm [$block findITerm $inst_name/$pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver isOutputSignal]} {
        dict set drivers [[$driver getInst] getName] 1
      }
    }
  }
  if {![dict size $drivers]} break
  foreach name [dict keys $drivers] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set master [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} twin]} continue
    set twin_master [[ord::get_db] findMaster $twin]
    if {$twin_master eq "NULL"} continue
    $inst swapMaster $twin_master
    dict set swapped $name "$master -> $twin"
  }
  puts "eco: round $round, [dict size $swapped] drivers on SLVT"
}
set channel [open $report.swapped.rpt w]
dict for {name change} $swapped {
  puts $channel "$name $change"
}
close $channel
slew_report $report.after.rpt

# The routed block leaves M7 almost free (tens of microns of signal wire) and has no signal on M8, so the grid
# is strengthened in place: more M7 straps on the free tracks, and an M8 pair over the top rows, which the
# regular M8 pitch leaves 12 um from the nearest strap. The static drop was worst in the memory rows, where
# current reaches M6 only through the M7 straps, one track wide and 5.376 um apart.
set m7_first 0.016
set m7_pitch 0.064
set m7_width 0.032
set period [expr {3 * $m7_pitch}]
set step [expr {4 * $period}]

# the grid's own shapes, by net and layer, and the vias that join them
proc grid_shapes {net} {
  set found {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} continue
        dict set found via [$via getName] $via
      } else {
        dict lappend found [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $found
}

proc via_named {shapes prefix} {
  foreach {name via} [dict get $shapes via] {
    if {[string match $prefix* $name]} {
      return $via
    }
  }
  error "grid: no $prefix via in the grid"
}

# Signal wires on M7 and the vias onto it, which a new strap keeps clear of by a spacing and a pitch. The
# Tcl interface gives no access to a wire's shapes, so each net's path is followed through a DEF of the
# database, where a point's * repeats the last coordinate and a via changes the layer.
set keepout {}
set spacing [to_dbu 0.032]
set margin [expr {$spacing + [to_dbu $m7_pitch]}]
proc keep_out {x0 x1} {
  lappend ::keepout [list [expr {min($x0, $x1) - $::margin}] [expr {max($x0, $x1) + $::margin}]]
}
write_def $report.signal.def
set def [open $report.signal.def]
set in_nets 0
set statement ""
while {[gets $def line] >= 0} {
  if {[string match "NETS *" $line]} {
    set in_nets 1
    continue
  }
  if {[string match "END NETS*" $line]} break
  if {!$in_nets} continue
  append statement " " $line
  if {![string match "*;*" $line]} continue
  if {[string match "* M7 *" $statement] || [string match "*VIA67*" $statement] || [string match "*VIA78*" $statement]} {
    set layer ""
    set x ""
    set y ""
    set tokens [regexp -all -inline {\(|\)|[^\s()]+} $statement]
    for {set i 0} {$i < [llength $tokens]} {incr i} {
      set token [lindex $tokens $i]
      if {$token in {ROUTED NEW}} {
        incr i
        set layer [lindex $tokens $i]
        set x ""
      } elseif {$token eq "RECT"} {
        if {$layer eq "M7"} {
          keep_out [expr {$x - [to_dbu 1.0]}] [expr {$x + [to_dbu 1.0]}]
        }
        set i [expr {[lsearch -start $i $tokens ")"]}]
      } elseif {$token eq "("} {
        set new_x [lindex $tokens $i+1]
        set new_y [lindex $tokens $i+2]
        if {$new_x eq "*"} {
          set new_x $x
        }
        if {$layer eq "M7" && $x ne ""} {
          keep_out $x $new_x
        }
        set x $new_x
        set i [lsearch -start $i $tokens ")"]
      } elseif {[regexp {^VIA(\d)(\d)} $token -> lower upper]} {
        if {"$lower$upper" in {67 78} && $x ne ""} {
          keep_out $x $x
        }
        set layer [expr {$layer eq "M$lower" ? "M$upper" : "M$lower"}]
      }
    }
  }
  set statement ""
}
close $def
file delete $report.signal.def
puts "grid: [llength $keepout] signal shapes on M7 and its vias"

# Each net keeps the free track that its own straps use, and a new strap keeps a period away from every
# existing one.
set die [$block getDieArea]
set vdd [$block findNet VDD]
set vss [$block findNet VSS]
set occupied {}
foreach net [list $vdd $vss] {
  set centres [lmap box [dict get [grid_shapes $net] M7] {expr {([lindex $box 0] + [lindex $box 2]) / 2}}]
  set track [expr {round(([lindex $centres 0] / double($dbu) - $m7_first) / $m7_pitch) % 3}]
  if {$track == 0} {
    error "grid: [$net getName] straps lie on reserved M7 tracks"
  }
  dict set offsets [$net getName] [expr {$track * $m7_pitch}]
  foreach centre $centres {
    lappend occupied [list [expr {$centre - [to_dbu $period]}] [expr {$centre + [to_dbu $period]}]]
  }
}
set added_straps 0
set added_vias 0
foreach net [list $vdd $vss] {
  set offset [dict get $offsets [$net getName]]
  set shapes [grid_shapes $net]
  set swire [lindex [$net getSWires] 0]
  set m7 [dict get $shapes M7]
  set m6 [dict get $shapes M6]
  set m8 [dict get $shapes M8]
  set via67 [via_named $shapes via6_7]
  set via78 [via_named $shapes via7_8]
  lassign [lindex $m7 0] x0 y_low x1 y_high

  for {set x [expr {$m7_first + $offset}]} {$x < [$die xMax] / double($dbu)} {set x [expr {$x + $step}]} {
    set centre [to_dbu $x]
    set left [expr {$centre - [to_dbu [expr {$m7_width / 2}]]}]
    set right [expr {$centre + [to_dbu [expr {$m7_width / 2}]]}]
    if {$left < [$die xMin] + $spacing || $right > [$die xMax] - $spacing} continue
    set clear 1
    foreach span [concat $keepout $occupied] {
      if {$right > [lindex $span 0] && $left < [lindex $span 1]} {
        set clear 0
        break
      }
    }
    if {!$clear} continue

    # a strap beyond the ends of the M6 straps, at the die's edges, would join nothing
    set crossed 0
    foreach box $m6 {
      if {$left > [lindex $box 0] && $right < [lindex $box 2]} {
        incr crossed
      }
    }
    if {!$crossed} continue

    odb::dbSBox_create $swire [$tech findLayer M7] $left $y_low $right $y_high STRIPE
    incr added_straps
    foreach box $m6 {
      lassign $box bx0 by0 bx1 by1
      if {$left > $bx0 && $right < $bx1} {
        odb::dbSBox_create $swire $via67 $centre [expr {($by0 + $by1) / 2}] STRIPE
        incr added_vias
      }
    }
    foreach box $m8 {
      lassign $box bx0 by0 bx1 by1
      set middle [expr {($by0 + $by1) / 2}]
      if {$left > $bx0 && $right < $bx1 && $middle > $y_low && $middle < $y_high} {
        odb::dbSBox_create $swire $via78 $centre $middle STRIPE
        incr added_vias
      }
    }
  }
}
puts "grid: $added_straps M7 straps and $added_vias vias added"

# the M8 pair over the top rows, joined to every M9 strap above and M7 strap below of its net
set added_vias 0
foreach net [list $vdd $vss] centre [list 121.9 124.3] {
  set shapes [grid_shapes $net]
  set swire [lindex [$net getSWires] 0]
  set via78 [via_named $shapes via7_8]
  set via89 [via_named $shapes via8_9]
  lassign [lindex [dict get $shapes M8] 0] x_low y0 x_high y1
  set middle [to_dbu $centre]
  set half [expr {($y1 - $y0) / 2}]
  odb::dbSBox_create $swire [$tech findLayer M8] $x_low [expr {$middle - $half}] $x_high [expr {$middle + $half}] STRIPE
  foreach box [dict get $shapes M9] {
    lassign $box bx0 by0 bx1 by1
    odb::dbSBox_create $swire $via89 [expr {($bx0 + $bx1) / 2}] $middle STRIPE
    incr added_vias
  }
  foreach box [dict get $shapes M7] {
    lassign $box bx0 by0 bx1 by1
    if {$middle + $half < $by1} {
      odb::dbSBox_create $swire $via78 [expr {($bx0 + $bx1) / 2}] $middle STRIPE
      incr added_vias
    }
  }
}
puts "grid: M8 pair over the top rows with $added_vias vias"

write_db $::env(FLOW_DIR)/final.odb
write_def $::env(FLOW_DIR)/final.def
write_db $::env(STAGE_OUTPUT)
