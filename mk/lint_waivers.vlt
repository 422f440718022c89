`verilator_config

// scan chains are stitched after placement
lint_off -rule UNUSEDSIGNAL -file "*rtl/frx.sv" -match "*'scan_in'*"

// every column carries the same beat tag, and only column 0 drives the egress
lint_off -rule UNUSEDSIGNAL -file "*rtl/frx.sv" -match "*'steer_*'*"

// unwritten register bits and byte lanes
lint_off -rule UNUSEDSIGNAL -file "*rtl/frx_csr.sv" -match "*'s_axi_wdata'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/frx_csr.sv" -match "*'s_axi_wstrb'*"
