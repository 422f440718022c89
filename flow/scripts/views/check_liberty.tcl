source flow/scripts/views/check.tcl
set views $::env(VIEWS_DIR)

# clock-to-output tables: {pin clock table} to values, in ps
proc output_arcs {path} {
  set arcs {}
  set stream [open $path]
  set table ""
  while {[gets $stream line] >= 0} {
    regexp {^\s*pin\("([^"]+)"\)} $line -> pin
    regexp {related_pin : "([^"]+)"} $line -> clock
    regexp {timing_type : (\w+)} $line -> type
    regexp {^\s*(cell_rise|cell_fall)\(} $line -> table
    if {$table ne "" && [regexp {values\("([^"]+)"\)} $line -> values]} {
      if {$type eq "rising_edge"} {
        dict set arcs [list $pin $clock $table] [split $values ,]
      }
      set table ""
    }
  }
  close $stream
  return $arcs
}

# Every arc must be faster than in the reference by at least the margin, given in ps.
proc faster {name arcs reference margin} {
  set slow {}
  dict for {key values} $arcs {
    if {![dict exists $reference $key]} {
      lappend slow "[join $key /] missing in the reference"
      continue
    }
    foreach value $values other [dict get $reference $key] {
      if {$value > $other - $margin} {
        lappend slow "[join $key /] $value against $other"
        break
      }
    }
  }
  check $name [expr {[dict size $arcs] && ![llength $slow]}] \
    "[dict size $arcs] clock-to-output tables[expr {[llength $slow] ? ": " : ""}][join [lrange $slow 0 2] {, }]"
}

foreach corner $::env(VIEWS_CORNERS) {
  set library $views/frx_$corner.lib
  read_liberty [view $library]
  if {[get_lib_cells -quiet frx_$corner/frx] eq ""} {
    error "$library has no cell frx in a library frx_$corner"
  }
  set found {}
  foreach pin [get_lib_pins frx_$corner/frx/*] {
    if {![$pin is_bus]} {
      dict set found [get_name $pin] [get_property $pin direction]
    }
  }
  compare_ports ${corner}_ports $found
  set stream [open $library]
  set supplies [regexp -all -inline {pg_pin\("(\w+)"\) \{\s*pg_type : (\w+);} [read $stream]]
  close $stream
  set supplies [lmap {match name type} $supplies {list $name $type}]
  check ${corner}_supplies [expr {[lsort $supplies] eq {{VDD primary_power} {VSS primary_ground}}}] \
    "supply pins [join $supplies {, }]"

  # The driven reference was written with the SDC's port drivers. A model that kept them would match it.
  set model [output_arcs [view $views/work/frx_$corner.model.lib]]
  set driven [output_arcs [view $views/work/frx_$corner.driven.lib]]
  set key {eg_valid clk cell_rise}
  if {[dict exists $model $key] && [dict exists $driven $key]} {
    puts [format "note %-22s %s ps from clk at the smallest load, %s ps with the SDC's drivers" ${corner}_eg_valid \
      [lindex [dict get $model $key] 0] [lindex [dict get $driven $key] 0]]
  }
  faster ${corner}_no_driver $model $driven 1.0

  # At the smallest load each clock-to-output table holds the earliest path at the fast corner and the latest
  # at the slow one, as the session that wrote the view measured them.
  set arcs($corner) [output_arcs $library]
  set side [dict get {fast earliest slow latest} $corner]
  set stream [open [view $views/work/frx_$corner.paths]]
  gets $stream
  set wrong {}
  set count 0
  while {[gets $stream line] >= 0} {
    lassign $line pin related type edge earliest latest
    if {$type ne "rising_edge"} {
      continue
    }
    incr count
    set key [list $pin $related cell_$edge]
    set expected [expr {$side eq "earliest" ? $earliest : $latest}]
    if {![dict exists $arcs($corner) $key]} {
      lappend wrong "[join $key /] missing"
    } elseif {abs([lindex [dict get $arcs($corner) $key] 0] - $expected) > 0.01} {
      lappend wrong "[join $key /] [lindex [dict get $arcs($corner) $key] 0], $side $expected"
    }
  }
  close $stream
  check ${corner}_$side [expr {$count && ![llength $wrong]}] \
    "$count clock-to-output tables against the $side paths[expr {[llength $wrong] ? ": " : ""}][join [lrange $wrong 0 2] {, }]"
}

# The fast view must be faster everywhere, which a session with both corners loaded would spoil.
if {[info exists arcs(slow)] && [info exists arcs(fast)]} {
  faster fast_below_slow $arcs(fast) $arcs(slow) 1.0
}
finish check_liberty
