source flow/scripts/open.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Clock wires are routed on M5, whose resistance is well below the platform's clock estimate.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# The memory clock gates come off the tree before it is built, so that they get no branch of the builder's
# own, and hang on taps of the tree afterwards.
source flow/scripts/clock_balance.tcl
set core_clock [[$block findBTerm clk] getNet]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {wclk rclk} {
    set iterm [[memory_gate $inst $pin] findITerm CLK]
    if {[$iterm getNet] ne $core_clock} {
      error "the clock gate of [$inst getName]/$pin is not on clk"
    }
    $iterm disconnect
  }
}

# trees
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list BUFx12f_ASAP7_75t_L \
  -sink_clustering_enable -repair_clock_nets

# clock wires on M5 for the timing after the tree
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set ::clock_tree_built 1
set core_clk [sta::find_clock core_clk]
set axi_clk [sta::find_clock axi_clk]
sta::set_propagated_clock $core_clk
sta::set_propagated_clock $axi_clk

set log [open $::env(FLOW_DIR)/10_cts.taps.rpt w]
core_spread $log "tree as built"
balance_gates 10 5 $log
core_spread $log "gates balanced"
build_memory_taps $log
pad_axi $log
core_spread $log "stage end"
close $log
detailed_placement

# Port budgets follow the tree, so the constraints are read again with it built.
estimate_parasitics -placement
read_sdc flow/frx_func.sdc
check_constraints

set report $::env(FLOW_DIR)/10_cts
report_worst_slack -max -digits 1 > $report.slack.rpt
report_worst_slack -min -digits 1 >> $report.slack.rpt
report_clock_skew -digits 1 > $report.skew.rpt

write_db $::env(STAGE_OUTPUT)
