source flow/scripts/open.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set ::clock_tree_built 1
read_sdc flow/frx_func.sdc
set report $::env(FLOW_DIR)/12_route

# Cells are mirrored here, at the start of a session, rather than at the end of the stitch stage. There, after
# the stage's repairs, two runs from one database mirrored different cells of equal gain, while here it
# repeats. Each cell first takes its row's own orientation in place, so that the result follows the positions
# alone.
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  set orient [$inst getOrient]
  if {$orient ni {MY R180}} continue
  lassign [$inst getLocation] x y
  $inst setOrient [expr {$orient eq "MY" ? "R0" : "MX"}]
  $inst setLocation $x $y
}
optimize_mirroring

# Global routing must end without overflow: the congestion report and the layer usage are written either way.
source $::env(FASTROUTE_TCL)
utl::redirectStringBegin
set failed [catch {global_route -congestion_report_file $report.congestion.rpt -verbose} message]
set usage [utl::redirectStringEnd]
puts $usage
set grt [open $report.grt.rpt w]
puts $grt $usage
close $grt
if {$failed} {
  error "global route overflows: $message"
}

estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $report.slack.rpt
report_tns -max -digits 1 >> $report.slack.rpt
report_worst_slack -min -digits 1 >> $report.slack.rpt
report_tns -min -digits 1 >> $report.slack.rpt

# With routed wire the scan_en tree built at placement breaks the flops' slew limit on its SE pins, so the
# design is repaired once more against the global route, with 15% of the limits to spare for extraction.
global_route -start_incremental
repair_design -slew_margin 15 -cap_margin 10
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 15
detailed_placement
global_route -end_incremental -congestion_report_file $report.congestion.rpt
write_guides $report.guides
estimate_parasitics -global_routing
report_worst_slack -max -digits 1 >> $report.slack.rpt
report_tns -max -digits 1 >> $report.slack.rpt
report_worst_slack -min -digits 1 >> $report.slack.rpt
report_tns -min -digits 1 >> $report.slack.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.electrical.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 > $report.setup.rpt

# ASAP7 has no antenna rules, so the check is expected to find nothing.
if {[check_antennas]} {
  error "antenna violations after global route"
}

detailed_route -output_drc $report.drc.rpt -drc_report_iter_step 5 -verbose 1
if {[check_antennas]} {
  error "antenna violations after detailed route"
}

# fill, then the supplies of the new cells
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(FLOW_DIR)/final.odb
write_def $::env(FLOW_DIR)/final.def

# The router leaves markers in its report, one line each starting with the rule. They are counted here and
# judged by the sign-off DRC on the GDS.
if {[file exists $report.drc.rpt]} {
  set markers 0
  set drc [open $report.drc.rpt]
  foreach line [split [read $drc] \n] {
    if {[string match "violation type:*" $line]} {
      incr markers
    }
  }
  close $drc
  puts "route: $markers router markers, see $report.drc.rpt"
} else {
  puts "route: the router wrote no marker report"
}
write_db $::env(STAGE_OUTPUT)
