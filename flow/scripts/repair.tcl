source flow/scripts/open.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

# every port that switches gets its own buffer
buffer_ports -inputs -outputs

# electrical repair, then setup against ideal clocks
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 10 -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose

# reports
estimate_parasitics -placement
set report $::env(FLOW_DIR)/9_repair
report_worst_slack -max -digits 1 > $report.slack.rpt
report_tns -digits 1 >> $report.slack.rpt
report_worst_slack -min -digits 1 >> $report.slack.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 -corner slow > $report.paths.rpt
report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] \
  -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout} -digits 1 \
  -corner slow > $report.register_paths.rpt

# worst setup slack at the data pins of each unit's flops, from the hierarchy kept in their names
set worst {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  regexp {^(g_plane\\?\[\d\\?\]\.\w+|g_column\\?\[\d\\?\]|u_\w+|[^.]+)} [$inst getName] -> unit
  regsub -all {\\?\[\d\\?\]} $unit {[*]} unit
  set slack [get_property [sta::find_pin [$inst getName]/D] slack_max]
  if {![dict exists $worst $unit] || $slack < [lindex [dict get $worst $unit] 0]} {
    dict set worst $unit [list $slack [$inst getName]]
  }
  dict incr flops $unit
}
set units [open $report.units.rpt w]
foreach unit [lsort [dict keys $worst]] {
  lassign [dict get $worst $unit] slack name
  puts $units [format "%-28s %6d flops  worst %8.1f ps  %s" $unit [dict get $flops $unit] $slack $name]
}
close $units
report_design_area > $report.area.rpt
report_cell_usage -verbose -file $report.cells.json

write_db $::env(STAGE_OUTPUT)
