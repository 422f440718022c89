read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]

# units as the placement picture names them, found from the hierarchy kept in register names
set units {
  {receiver {u_plane_rx}}
  {read {u_plane_rd}}
  {deskew {u_deskew_ctl}}
  {locator {u_locator}}
  {column0 {^g_column\\?\[0}}
  {column1 {^g_column\\?\[1}}
  {column2 {^g_column\\?\[2}}
  {column3 {^g_column\\?\[3}}
  {egress {u_egress}}
  {csr {^u_csr|_rst_sync}}
}

# clock cells: gates, cells that drive a clock net, and the tree's dummy loads, whose outputs are left open
set cells {}
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {$type eq "BLOCK"} {
    set box [$inst getBBox]
    if {![regexp {g_plane\\?\[(\d+)} [$inst getName] -> plane]} {
      error "memory [$inst getName] belongs to no plane"
    }
    lappend memories [list plane$plane [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    continue
  }
  if {$type in {CORE_SPACER CORE_WELLTAP}} continue

  set clock ""
  set driven 0
  set clocked 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL"} {
        set driven 1
        if {[$net getSigType] eq "CLOCK"} {
          set clock buffer
        }
      }
    } elseif {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [$iterm isInputSignal]} {
      set clocked 1
    }
  }
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set clock gate
  } elseif {$clock eq "" && $clocked && !$driven} {
    set clock load
  }
  if {$clock ne ""} {
    dict set cells $inst clock $clock
  }

  set unit ""
  foreach entry $units {
    if {[regexp [lindex $entry 1] [$inst getName]]} {
      set unit [lindex $entry 0]
      break
    }
  }
  dict set cells $inst unit $unit
}

# Synthesis flattens the hierarchy, so only registers keep a unit in their names. Every other cell takes the
# unit that most of its neighbours on signal nets have, pass by pass, and is drawn lighter to show that. Nets
# of over 16 cells (enables, resets, broadcast coefficients) are left out, as they join units.
set neighbours {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set members {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[dict exists $cells $inst]} {
      lappend members $inst
    }
  }
  if {[llength $members] < 2 || [llength $members] > 16} continue
  foreach inst $members {
    dict lappend neighbours $inst {*}$members
  }
}

set open {}
dict for {inst cell} $cells {
  if {[dict get $cell unit] eq "" && [dict exists $neighbours $inst]} {
    lappend open $inst
  }
}
set inferred {}
for {set pass 1} {$pass <= 30 && [llength $open]} {incr pass} {
  set found {}
  set remaining {}
  foreach inst $open {
    set votes {}
    foreach other [dict get $neighbours $inst] {
      set unit [dict get $cells $other unit]
      if {$unit ne ""} {
        dict incr votes $unit
      }
    }
    if {[dict size $votes]} {
      set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
      dict set found $inst $best
    } else {
      lappend remaining $inst
    }
  }
  if {![dict size $found]} break
  dict for {inst unit} $found {
    dict set cells $inst unit $unit
    dict set inferred $inst 1
  }
  puts "pass $pass: [dict size $found] cells assigned, [llength $remaining] left"
  set open $remaining
}

# boxes: class, unit, corners in database units
set boxes [open $::env(UNIT_BOXES) w]
set die [$block getDieArea]
puts $boxes "die - [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach memory $memories {
  puts $boxes "memory $memory"
}
dict for {inst cell} $cells {
  set unit [dict get $cell unit]
  if {$unit eq ""} {
    set unit other
  }
  set class [expr {[dict exists $inferred $inst] ? "logic" : "named"}]
  if {[dict exists $cell clock]} {
    set class [dict get $cell clock]
  }
  set box [$inst getBBox]
  puts $boxes "$class $unit [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $boxes
