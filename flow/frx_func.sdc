# clocks (frx_shift.sdc sets shift_period and then reads this file)
if {[info exists shift_period]} {
  set core_period $shift_period
  set axi_period $shift_period
} else {
  set core_period 889
  set axi_period 1778
}
create_clock -name core_clk -period $core_period [get_ports clk]
create_clock -name axi_clk -period $axi_period [get_ports axi_clk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The top aligns the two clock pins within 10 ps, which paths between the domains carry on top of the
# uncertainty of each clock.
foreach {launch capture} {core_clk axi_clk axi_clk core_clk} {
  set_clock_uncertainty -from $launch -to $capture -setup 37
  set_clock_uncertainty -from $launch -to $capture -hold 18
}

# variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# The memory has only a typical view, so its own delays get twice the cells' derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# plane links
set plane_ports [get_ports {pl*_data[*] pl*_valid pl*_sos}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $plane_ports
set_load 3.5 $plane_ports

# egress
set egress_outputs [get_ports {eg_data[*] eg_seq[*] eg_lost eg_last eg_valid}]
set_load 53 $egress_outputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports eg_ready]
set_load 52 [get_ports eg_ready]

# register interface
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*]
  s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready
  s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $axi_inputs
set_load 17 $axi_inputs
set_load 18 $axi_outputs

# clocks, resets and test
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk axi_clk}]
set_load 3.5 [get_ports {clk axi_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports {rst_n axi_rst_n scan_en scan_in[*]}]
set_load 17 [get_ports {rst_n axi_rst_n scan_en scan_in[*]}]
set_load 18 [get_ports {scan_out[*]}]

# budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival core_clk]
set axi_arrival [at_mean_arrival axi_clk]

set_input_delay {*}$core_arrival -max 355 $plane_ports
set_input_delay {*}$core_arrival -min 0 $plane_ports

set_input_delay {*}$core_arrival -max 445 [get_ports eg_ready]
set_input_delay {*}$core_arrival -min 0 [get_ports eg_ready]
set_output_delay {*}$core_arrival -max 445 $egress_outputs
set_output_delay {*}$core_arrival -min 0 $egress_outputs

set_input_delay {*}$axi_arrival -max 890 $axi_inputs
set_input_delay {*}$axi_arrival -min 0 $axi_inputs
set_output_delay {*}$axi_arrival -max 890 $axi_outputs
set_output_delay {*}$axi_arrival -min 0 $axi_outputs

# scan_en stays free in this mode, so that the flow repairs hold on the shift paths. It changes only
# between shift and capture, with the clocks held around the change, so it has most of the cycle.
set_input_delay {*}$core_arrival -max [expr {$core_period / 10.0}] [get_ports scan_en]
set_input_delay {*}$core_arrival -min 0 [get_ports scan_en]

# Chain 15 holds the register domain's flops and the other chains the core's.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
  scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
  scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_arrival -max [expr {$core_period / 2.0}] $core_scan_in
set_input_delay {*}$core_arrival -min 0 $core_scan_in
set_output_delay {*}$core_arrival -max [expr {$core_period / 2.0}] $core_scan_out
set_output_delay {*}$core_arrival -min 0 $core_scan_out
set_input_delay {*}$axi_arrival -max [expr {$core_period / 2.0}] [get_ports {scan_in[15]}]
set_input_delay {*}$axi_arrival -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$axi_arrival -max [expr {$core_period / 2.0}] [get_ports {scan_out[15]}]
set_output_delay {*}$axi_arrival -min 0 [get_ports {scan_out[15]}]

# The reset pins are asynchronous and reach only the first stage of their synchroniser. They are timed from
# their own clock's edge with a bound that keeps the wire short, and a hold check has no meaning there.
set_input_delay -clock core_clk 0 [get_ports rst_n]
set_input_delay -clock axi_clk 0 [get_ports axi_rst_n]
set_max_delay -ignore_clock_latency 445 -from [get_ports {rst_n axi_rst_n}]
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
