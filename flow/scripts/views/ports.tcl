source $::env(FLOW_VARS)
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(VIEWS_PORTS_NETLIST)
link_design -no_black_boxes frx

set stream [open $::env(VIEWS_PORTS) w]
foreach port [get_ports *] {
  puts $stream "[get_full_name $port] [get_property $port direction]"
}
close $stream
puts "views: [llength [get_ports *]] ports in $::env(VIEWS_PORTS_NETLIST)"
