source flow/scripts/views/check.tcl
source $::env(FLOW_VARS)
set views $::env(VIEWS_DIR)
set mode $::env(VIEWS_MODE)
set corners {slow fast}

# netlist
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_verilog [view $views/frx.v]
link_design -no_black_boxes frx
set found {}
foreach port [get_ports *] {
  dict set found [get_full_name $port] [get_property $port direction]
}
compare_ports netlist_ports $found

# Parasitics on every net. A driver whose pin has no net or whose net has no load (a clock tree's dummy load,
# an unused input) has nothing to annotate.
foreach corner $corners {
  read_spef -corner $corner [view $views/frx_$corner.spef]
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $report -> count]} {
    error "report_parasitic_annotation gave no count of unannotated drivers"
  }
  set bare 0
  set missing {}
  foreach line [split $report \n] {
    if {![regexp {^ (\S+)$} $line -> name]} {
      continue
    }
    set net [[sta::find_pin $name] net]
    set loads 0
    if {$net ne "NULL"} {
      set pins [$net pin_iterator]
      while {[$pins has_next]} {
        incr loads [[$pins next] is_load]
      }
      $pins finish
    }
    if {$loads} {
      lappend missing "[get_full_name $net] ($name)"
    } else {
      incr bare
    }
  }
  check ${corner}_parasitics [expr {$bare == $count && ![llength $missing]}] \
    "$count unannotated drivers, $bare without load[expr {[llength $missing] ? ", nets missing: " : ""}][join [lrange $missing 0 4] {, }]"
}

# The constraints must stand alone and time the design as the flow's own SDC did.
set sdc [view $views/frx_$mode.sdc]
set stream [open $sdc]
set sourced [regexp -all -line {^\s*source\s} [read $stream]]
close $stream
check ${mode}_standalone [expr {!$sourced}] "$sourced source commands in $sdc"
read_sdc $sdc
set stream [open [view $views/work/frx_$mode.slack]]
set written [split [read -nonewline $stream] \n]
close $stream
foreach corner $corners {
  set scene [sta::find_scene $corner]
  foreach side {max min} {
    set line [format "%s %s worst %.3f tns %.3f" $corner $side \
      [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
    check ${mode}_${corner}_$side [expr {$line in $written}] "$line, [lsearch -inline $written "$corner $side *"] from the flow's SDC"
  }
}
finish check_timing
