source flow/scripts/open.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set report $::env(FLOW_DIR)/place

# congestion after a global route of the placed design
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -congestion_report_file $report.congestion.rpt -verbose

# Each cell is drawn in the colour of the unit that it belongs to, found from its hierarchical name.
set units {
  {memory {u_sram}}
  {receiver {u_plane_rx}}
  {read {u_plane_rd}}
  {deskew {u_deskew_ctl}}
  {locator {u_locator}}
  {column0 {g_column\\?\[0}}
  {column1 {g_column\\?\[1}}
  {column2 {g_column\\?\[2}}
  {column3 {g_column\\?\[3}}
  {egress {u_egress}}
  {csr {u_csr|_rst_sync}}
}
set boxes [open $report.boxes w]
set die [$block getDieArea]
puts $boxes "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} continue
  set unit other
  foreach entry $units {
    if {[regexp [lindex $entry 1] [$inst getName]]} {
      set unit [lindex $entry 0]
      break
    }
  }
  set box [$inst getBBox]
  puts $boxes "$unit [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $boxes
