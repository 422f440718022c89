# openroad -exit -no_init scripts/hold_report.tcl, with FLOW_VARS, HOLD_DB (database), HOLD_LIST (output) and
# optionally SPEF
foreach name {FLOW_VARS HOLD_DB} {
  if {![file isfile $::env($name)]} {
    error "$::env($name) does not exist"
  }
}

# Both corners in one session, as in the flow's repairs. The constraints are read again with the tree built
# once the wires are known, so that the port budgets count from the register nearest the mean.
set ::env(STAGE_INPUT) $::env(HOLD_DB)
source flow/scripts/open.tcl
set_wire_rc -clock -layer M5
proc parasitics {} {
  if {[info exists ::env(SPEF)]} {
    foreach corner {slow fast} {
      read_spef -corner $corner $::env(SPEF)
    }
  } else {
    estimate_parasitics -placement
  }
}
parasitics
set ::clock_tree_built 1
read_sdc flow/frx_func.sdc
sta::set_propagated_clock [sta::find_clock core_clk]
sta::set_propagated_clock [sta::find_clock axi_clk]
parasitics

proc pin_kind {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
  if {[$master isBlock]} {
    return memory
  }
  if {[$master isSequential]} {
    return [dict get {CLK register QN register SI scan D data SE enable ENA enable} [get_property $pin lib_pin_name]]
  }
  return logic
}

# Hold buffers are the cells that repair_timing -hold inserted, named holdN. Each is listed with the worst
# hold path through its output, the path's start and end, and the clock arrivals of launch and capture.
set buffers {}
foreach inst [$block getInsts] {
  if {[regexp {^hold\d+$} [$inst getName]]} {
    lappend buffers [$inst getName]
  }
}
set buffers [lsort -dictionary $buffers]

# HOLD_SLICE "k n" lists only the k-th of n equal parts, so that several sessions can share a large database.
if {[info exists ::env(HOLD_SLICE)]} {
  lassign $::env(HOLD_SLICE) slice slices
  set size [expr {int(ceil([llength $buffers] / double($slices)))}]
  set buffers [lrange $buffers [expr {$slice * $size}] [expr {($slice + 1) * $size - 1}]]
}

# Every path through a buffer whose output feeds only the next hold buffer runs on through that one, so a
# straight string takes the path of its last buffer, which is searched once.
proc string_end {name} {
  while {1} {
    set loads [lmap iterm [[[[$::block findInst $name] findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {set iterm} else continue
    }]
    if {[llength $loads] != 1 || ![regexp {^hold\d+$} [[[lindex $loads 0] getInst] getName]]} {
      return $name
    }
    set name [[[lindex $loads 0] getInst] getName]
  }
}

set list [open $::env(HOLD_LIST).partial w]
puts $list "# database $::env(HOLD_DB), [llength $buffers] hold buffers"
puts $list [join {buffer cell start start_kind end end_kind slack_ps launch_ps capture_ps hold_ps} "\t"]
proc path_fields {name} {
  set path_end [lindex [find_timing_paths -through [get_pins $name/Y] -path_delay min -group_path_count 1] 0]
  if {$path_end eq "" || [$path_end is_unconstrained]} {
    return {- none - none - - - -}
  }
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  set fields [list [get_full_name $start] [pin_kind $start] [get_full_name $end] [pin_kind $end]]
  foreach value [list [$path_end slack] [$path_end source_clk_latency] [$path_end target_clk_delay] \
    [$path_end margin]] {
    lappend fields [format %.1f [expr {$value * 1e12}]]
  }
  return $fields
}

foreach name $buffers {
  set last [string_end $name]
  if {![info exists fields($last)]} {
    set fields($last) [path_fields $last]
  }
  puts $list [join [list $name [[[$block findInst $name] getMaster] getName] {*}$fields($last)] "\t"]
}
close $list
file rename -force $::env(HOLD_LIST).partial $::env(HOLD_LIST)
puts "hold report: [llength $buffers] hold buffers listed in $::env(HOLD_LIST)"
