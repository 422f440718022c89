read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]

# A net that bears an instance's name is ambiguous in the written netlist and its SPEF, and the readers then
# leave it without parasitics. The register clock's pads and their nets were named alike.
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] eq "NULL"} continue
  set name "[$net getName]_net"
  while {[$block findNet $name] ne "NULL"} {
    append name _
  }
  $net rename $name
  incr renamed
}
puts "names: $renamed nets renamed"

write_db $::env(FLOW_DIR)/final.odb
write_def $::env(FLOW_DIR)/final.def
write_db $::env(STAGE_OUTPUT)
