source scripts/top_check/slacks.tcl
source $::env(FLOW_VARS)
set corner $::env(TOP_CORNER)
set views $::env(TOP_FLAT_VIEWS)

foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_verilog $views/frx.v
link_design -no_black_boxes frx

# The top's loads come before the parasitics, because OpenSTA does not time a load set after them.
read_sdc scripts/top_check/frx_top.sdc
read_spef $views/frx_$corner.spef

# the block's own derates, the memory's among them
set stream [open flow/frx_func.sdc]
foreach line [split [read $stream] \n] {
  if {[regexp {^\s*set_timing_derate\s} $line]} {
    eval $line
  }
}
close $stream

set slacks [port_slacks]
write_slacks $::env(TOP_CHECK_DIR)/flat_$corner.slacks $slacks
puts "top_check: [dict size $slacks] ports timed flat at $corner"
