# A further round of the ECO stage (eco.tcl): the nets listed in REROUTE_NETS lose their wires and are routed
# again, with every other net held, on the database STAGE_INPUT. Writes REROUTE_OUTPUT and a DEF beside it.
source flow/scripts/open.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source flow/scripts/eco_route.tcl
set tag $::env(REROUTE_TAG)

set channel [open $::env(REROUTE_NETS)]
set names [lsearch -all -inline -not [split [read $channel] \n] {}]
close $channel
set touched {}
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name to route again"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  dict set touched $name 1
}
set route_report [open $tag.route.rpt w]
puts $route_report "[llength $names] nets at the router checker's markers routed again"
route_held $touched {} $tag $route_report

write_db $::env(REROUTE_OUTPUT)
write_def [file rootname $::env(REROUTE_OUTPUT)].def
