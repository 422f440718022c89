# Moves the first placed standard cell of DIGEST_DB by one site and writes the result to DIGEST_OUT.
read_db $::env(DIGEST_DB)
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![[$inst getMaster] isBlock]} {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + [[[$inst getMaster] getSite] getWidth]}] $y
    puts "moved [$inst getName] from $x to [expr {$x + [[[$inst getMaster] getSite] getWidth]}]"
    write_db $::env(DIGEST_OUT)
    exit 0
  }
}
error "no placed standard cell in $::env(DIGEST_DB)"
