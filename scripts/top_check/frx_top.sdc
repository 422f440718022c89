# constraints of the top around one frx, read both with the views and with the block's netlist
create_clock -name core_clk -period 889 [get_ports clk]
create_clock -name axi_clk -period 1778 [get_ports axi_clk]
set_propagated_clock [all_clocks]

# The comparison is between two readings of the same block, so neither gets uncertainty.
set_clock_uncertainty 0 [all_clocks]

# plane links
set plane_ports [get_ports {pl*_data[*] pl*_valid pl*_sos}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $plane_ports
set_input_delay -clock core_clk -max 355 $plane_ports
set_input_delay -clock core_clk -min 0 $plane_ports

# egress
set egress_outputs [get_ports {eg_data[*] eg_seq[*] eg_lost eg_last eg_valid}]
set_load 53 $egress_outputs
set_output_delay -clock core_clk -max 445 $egress_outputs
set_output_delay -clock core_clk -min 0 $egress_outputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports eg_ready]
set_input_delay -clock core_clk -max 445 [get_ports eg_ready]
set_input_delay -clock core_clk -min 0 [get_ports eg_ready]

# register interface
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*]
  s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[1] s_axi_arready
  s_axi_rvalid s_axi_rdata[*] s_axi_rresp[1]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $axi_inputs
set_input_delay -clock axi_clk -max 890 $axi_inputs
set_input_delay -clock axi_clk -min 0 $axi_inputs
set_load 18 $axi_outputs
set_output_delay -clock axi_clk -max 890 $axi_outputs
set_output_delay -clock axi_clk -min 0 $axi_outputs

# test, as in functional operation
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
  scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
  scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports {scan_en scan_in[*]}]
set_input_delay -clock core_clk -max 444.5 $core_scan_in
set_input_delay -clock core_clk -min 0 $core_scan_in
set_input_delay -clock axi_clk -max 444.5 [get_ports {scan_in[15]}]
set_input_delay -clock axi_clk -min 0 [get_ports {scan_in[15]}]
set_input_delay -clock core_clk -max 88.9 [get_ports scan_en]
set_input_delay -clock core_clk -min 0 [get_ports scan_en]
set_load 18 [get_ports {scan_out[*]}]
set_output_delay -clock core_clk -max 444.5 $core_scan_out
set_output_delay -clock core_clk -min 0 $core_scan_out
set_output_delay -clock axi_clk -max 444.5 [get_ports {scan_out[15]}]
set_output_delay -clock axi_clk -min 0 [get_ports {scan_out[15]}]
