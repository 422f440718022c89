# Registers with a shared enable get a clock gate in place of their feedback multiplexer. The test enable of
# the new gates is tied low here and joined to scan_en when the flops are replaced by their scan twins.
proc dfflibmap {args} {
  yosys clockgate -pos ICGx1_ASAP7_75t_L ENA:CLK:GCLK -tie_lo SE -min_net_size 4
  yosys dfflibmap {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl
