# yosys -c scripts/scan_shift/cell_models.tcl, with FLOW_VARS and SCAN_MODELS
source $::env(FLOW_VARS)

# The clock gates carry a state table that read_liberty skips, so they come from icg_model.sv.
foreach lib $::env(LIB_FILES) {
  if {![string match *fakeregfile* $lib]} {
    yosys read_liberty -ignore_miss_func $lib
  }
}
yosys write_verilog -noattr $::env(SCAN_MODELS)
