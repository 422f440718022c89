read_db $::env(VIEWS_DB)
set block [ord::get_db_block]
set bterm [$block findBTerm $::env(VIEWS_FAULT_PORT)]
if {$bterm eq "NULL"} {
  error "$::env(VIEWS_DB) has no port $::env(VIEWS_FAULT_PORT)"
}
odb::dbBTerm_destroy $bterm
write_db $::env(VIEWS_FAULT_DB)
