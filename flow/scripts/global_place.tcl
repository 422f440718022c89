source flow/scripts/open.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Timing-driven placement spreads to the density that keeps the wire-bound logic routable.
global_placement -density 0.55 -timing_driven -routability_driven -pad_left 1 -pad_right 1

# A plane's read register is every cell from its memory's read data pins up to the first flops.
proc read_register {memory} {
  set cells {}
  set frontier {}
  foreach iterm [$memory getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend frontier [$iterm getNet]
    }
  }
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [dict exists $cells $inst]} continue
        dict set cells $inst 1
        if {[[$inst getMaster] isSequential]} continue
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set frontier $next
  }
  return [dict keys $cells]
}

# The read register goes into the channel that its memory's pins face: the column of the soft blockage at
# the memory's west edge, beyond the blockage and the rows' halo. Its cells keep their order from north to
# south, and legalisation in the next stage spreads them.
set halo [to_dbu 1.08]
foreach memory [$block getInsts] {
  if {![[$memory getMaster] isBlock]} continue
  set box [$memory getBBox]
  set mouth ""
  foreach blockage [$block getBlockages] {
    set candidate [$blockage getBBox]
    if {[$blockage isSoft] && [$candidate xMax] == [$box xMin] && [$candidate yMin] >= [$box yMin] && [$candidate yMax] <= [$box yMax]} {
      set mouth $candidate
    }
  }
  if {$mouth eq ""} {
    error "no channel mouth at [$memory getName]"
  }
  if {[$mouth yMin] == [$box yMin]} {
    set bottom [$mouth yMax]
    set top [$box yMax]
  } else {
    set bottom [$box yMin]
    set top [$mouth yMin]
  }
  set centre [expr {([$mouth xMin] + $halo + [$box xMin] - $halo) / 2}]
  # the memory's clock gates share the channel, so they take slots in it too
  set gates {}
  foreach pin {wclk rclk} {
    foreach iterm [[[$memory findITerm $pin] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend gates [$iterm getInst]
      }
    }
  }
  set cells [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}}}} \
    [concat [read_register $memory] $gates]]
  set step [expr {($top - $bottom) / [llength $cells]}]
  set y $bottom
  foreach inst $cells {
    $inst setLocation [expr {$centre - [[$inst getMaster] getWidth] / 2}] $y
    set y [expr {$y + $step}]
  }
  puts "place: [llength $cells] read register cells into the channel of [$memory getName]"
}

write_db $::env(STAGE_OUTPUT)
