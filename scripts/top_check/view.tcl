source flow/scripts/views/check.tcl
source scripts/top_check/slacks.tcl
source $::env(FLOW_VARS)
set corner $::env(TOP_CORNER)
set views $::env(TOP_VIEWS)
set flat $::env(TOP_CHECK_DIR)
set output $::env(TOP_CHECK_OUT)
lassign $::env(TOP_CHECK_TOLERANCE) optimism pessimism

# the top: frx from its LEF and Liberty, one port of the top on each of its pins
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef [view $views/frx.lef]
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_liberty [view $views/frx_$corner.lib]
read_verilog scripts/top_check/frx_top.v
link_design frx_top

# The block is placed at an origin on the reserved M7 tracks' period, with room around it.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set master [[ord::get_db] findMaster frx]
set width [$master getWidth]
set height [$master getHeight]
set margin [expr {round(100 * 0.192 * $dbu)}]
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 [expr {double($width + 2 * $margin) / $dbu}] [expr {double($height + 2 * $margin) / $dbu}]] \
  -core_area [list 0 0 [expr {double($width + 2 * $margin) / $dbu}] [expr {double($height + 2 * $margin) / $dbu}]]
set instance [$block findInst u_frx]
$instance setOrigin $margin $margin
$instance setPlacementStatus FIRM

# Each pin must lie where the routed block has it, on the edge that the interface gives.
set stream [open [view $::env(TOP_PINS)]]
set reference {}
foreach line [split [read -nonewline $stream] \n] {
  lassign $line name x0 y0 x1 y1
  dict set reference $name [list $x0 $y0 $x1 $y1]
}
close $stream
set found {}
foreach iterm [$instance getITerms] {
  set mterm [$iterm getMTerm]
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$iterm getBBox]
  dict set found [$mterm getName] [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] - $margin}] [expr {[$box yMax] - $margin}]]
}
set moved {}
dict for {name box} $reference {
  if {![dict exists $found $name]} {
    lappend moved "$name missing"
  } elseif {[dict get $found $name] ne $box} {
    lappend moved "$name at [dict get $found $name], $box in the layout"
  }
}
check ${corner}_pin_positions [expr {[dict size $found] == [dict size $reference] && ![llength $moved]}] \
  "[dict size $found] pins in the LEF, [dict size $reference] in the layout[expr {[llength $moved] ? ": " : ""}][join [lrange $moved 0 2] {, }]"

set wrong {}
dict for {name box} $found {
  lassign $box x0 y0 x1 y1
  switch -glob $name {
    pl* {set side [expr {$x0 == 0 ? "west" : ""}]; set want west}
    eg_* {set side [expr {$x1 == $width ? "east" : ""}]; set want east}
    default {set side [expr {$y0 == 0 ? "south" : ""}]; set want south}
  }
  if {$side ne $want} {
    lappend wrong "$name not on the $want edge"
  }
}
for {set plane 0} {$plane < 9} {incr plane} {
  set lowest [tcl::mathfunc::min {*}[dict values [dict map {name box} [dict filter $found key pl${plane}_*] {lindex $box 1}]]]
  set highest [tcl::mathfunc::max {*}[dict values [dict map {name box} [dict filter $found key pl[expr {$plane + 1}]_*] {lindex $box 3}]]]
  if {$lowest <= $highest} {
    lappend wrong "plane $plane not above plane [expr {$plane + 1}]"
  }
}
check ${corner}_pin_edges [expr {![llength $wrong]}] \
  "[expr {[llength $wrong] ? [join [lrange $wrong 0 2] {, }] : "plane pins west in plane order, egress east, the rest south"}]"

# timing of the top's ports against flat timing of the block
read_sdc scripts/top_check/frx_top.sdc
set view_slacks [port_slacks]
write_slacks $output/view_$corner.slacks $view_slacks
set stream [open [view $flat/flat_$corner.slacks]]
set flat_slacks {}
foreach line [split [read -nonewline $stream] \n] {
  dict set flat_slacks [lindex $line 0] [lrange $line 1 2]
}
close $stream
set missing [lmap port [dict keys $flat_slacks] {expr {[dict exists $view_slacks $port] ? [continue] : $port}}]
check ${corner}_ports_timed [expr {![llength $missing] && [dict size $view_slacks] == [dict size $flat_slacks]}] \
  "[dict size $view_slacks] ports timed from the views, [dict size $flat_slacks] flat[expr {[llength $missing] ? ", missing " : ""}][join [lrange $missing 0 4] {, }]"

# The slow view serves setup and the fast view hold, and only that use is judged, the other reported. A view
# may be pessimistic by a few ps, because its hold checks are taken for an ideal input edge, but hardly
# optimistic.
set judged [dict get {slow setup fast hold} $corner]
set classes {
  plane_inputs {pl*} core_clk
  eg_ready {eg_ready} core_clk
  egress_outputs {eg_*} core_clk
  axi_inputs {s_axi_a*addr* s_axi_*valid s_axi_wdata* s_axi_wstrb* s_axi_*ready} axi_clk
  axi_outputs {s_axi_*} axi_clk
  scan_en {scan_en} core_clk
  scan_in {scan_in*} ""
  scan_out {scan_out*} ""
}
set report [open $output/view_$corner.rpt w]
puts $report [format "%-8s %-15s %5s %10s %10s %10s %10s  %s" check ports count flat view largest mean port]
set beyond {}
foreach kind {setup hold} {
  set position [expr {$kind eq "setup" ? 0 : 1}]
  set seen {}
  foreach {class patterns clock} $classes {
    set worst_flat ""
    set worst_view ""
    set largest 0.0
    set largest_port ""
    set sum 0.0
    set count 0
    dict for {port values} $flat_slacks {
      if {[dict exists $seen $port] || ![dict exists $view_slacks $port]} {
        continue
      }
      set match 0
      foreach pattern $patterns {
        if {[string match $pattern $port]} {
          set match 1
        }
      }
      set direction [get_property [get_ports $port] direction]
      if {!$match || ($class in {plane_inputs axi_inputs scan_in} && $direction ne "input")
        || ($class in {egress_outputs axi_outputs scan_out} && $direction ne "output")} {
        continue
      }
      dict set seen $port 1
      set flat [lindex $values $position]
      set timed [lindex [dict get $view_slacks $port] $position]
      set difference [expr {$timed - $flat}]
      set worst_flat [expr {$worst_flat eq "" ? $flat : min($worst_flat, $flat)}]
      set worst_view [expr {$worst_view eq "" ? $timed : min($worst_view, $timed)}]
      set sum [expr {$sum + $difference}]
      incr count
      if {abs($difference) >= abs($largest)} {
        set largest $difference
        set largest_port $port
      }
      if {$kind eq $judged && ($difference > $optimism || $difference < -$pessimism)} {
        lappend beyond [format "%s %.1f ps (view %.1f, flat %.1f)" $port $difference $timed $flat]
      }
    }
    if {$count} {
      puts $report [format "%-8s %-15s %5d %10.1f %10.1f %10.1f %10.1f  %s" $kind $class $count $worst_flat \
        $worst_view $largest [expr {$sum / $count}] $largest_port]
    }
  }
}
close $report
puts [string trimright [exec cat $output/view_$corner.rpt]]
check ${corner}_$judged [expr {![llength $beyond]}] \
  "[llength $beyond] ports more than $optimism ps optimistic or $pessimism ps pessimistic against flat timing[expr {[llength $beyond] ? ": " : ""}][join [lrange $beyond 0 2] {, }]"
finish top_check_$corner
