source flow/scripts/open.tcl

# The stock scan_replace crashes on this platform, so each flop is swapped for its scan twin here. Until
# the chains are stitched, a scan input shares the flop's data net, so scan_en changes nothing.
set scan_enable [[$block findBTerm scan_en] getNet]
set replaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQN(x\d+_.*)} [$master getName] -> variant]} continue
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [[ord::get_db] findMaster SDFH$variant] $name]
  dict for {pin net} $nets {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SI] connect [dict get $nets D]
  [$twin findITerm SE] connect $scan_enable
  incr replaced
}

# Synthesis tied the test enable of the clock gates that it inferred low: they follow scan_en too.
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set test_enable [$inst findITerm SE]
  if {[$test_enable getNet] ne $scan_enable} {
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr gates
  }
}

# every flop now has a scan twin
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![regexp {^(SDFH|ICG)} [$master getName]]} {
    lappend plain [$inst getName]
  }
}
if {[llength $plain]} {
  error "flops without a scan twin: [lrange $plain 0 9]"
}

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
set report [open $::env(FLOW_DIR)/7_scan.rpt w]
puts $report "scan flops $replaced"
puts $report [format "cell area %.3f" $cell_area]
puts $report "clock gates joined to scan_en $gates"
close $report
puts "scan: $replaced flops replaced, $gates clock gates joined to scan_en"

# Tie cells that drove only the gates' test enables are left without a load.
foreach inst [$block getInsts] {
  if {![string match TIELO* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm L] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
}

check_constraints
write_db $::env(STAGE_OUTPUT)
