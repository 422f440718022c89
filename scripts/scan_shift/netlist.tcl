# openroad -exit -no_init scripts/scan_shift/netlist.tcl, with SCAN_DB, SCAN_CHAINS and SCAN_DIR
read_db $::env(SCAN_DB)
set block [ord::get_db_block]
set out $::env(SCAN_DIR)
set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

# verilog name of an instance, as write_verilog prints it
proc verilog_name {name} {
  set plain [regsub -all {\\(.)} $name {\1}]
  if {[regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $plain]} {
    return $plain
  }
  return "\\$plain "
}

# scan flops and other state in the database
set scan_flops {}
set plain_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    dict set scan_flops [$inst getName] 0
  } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
    fail "[$inst getName] ($master) is a flop outside scan"
    incr plain_flops
  }
}

set port_count 0
foreach bterm [$block getBTerms] {
  if {[string match {scan_in\[*\]} [$bterm getName]]} {
    incr port_count
  }
}

# order file
set chains {}
set file [open $::env(SCAN_CHAINS)]
set line_number 0
while {[gets $file line] >= 0} {
  incr line_number
  if {[string trim $line] eq ""} continue
  if {[catch {llength $line} words] || $words < 4 || [lindex $line 0] ne "chain"
      || ![string is integer -strict [lindex $line 1]] || ![string is integer -strict [lindex $line 3]]} {
    fail "line $line_number of the order file is not a chain line"
    continue
  }
  lassign $line - index clock count
  set names [lrange $line 4 end]
  if {$index != [llength $chains]} {
    fail "line $line_number holds chain $index where chain [llength $chains] was due"
  }
  if {$clock ni {core_clk axi_clk}} {
    fail "chain $index names clock $clock"
  }
  if {$count != [llength $names]} {
    fail "chain $index gives $count flops and lists [llength $names]"
  }
  lappend chains [list $index $clock $names]
}
close $file

if {[llength $chains] != $port_count} {
  fail "the order file holds [llength $chains] chains for $port_count scan_in ports"
}

# every scan flop in exactly one chain
set listed 0
foreach chain $chains {
  lassign $chain index clock names
  foreach name $names {
    incr listed
    if {![dict exists $scan_flops $name]} {
      set inst [$block findInst $name]
      fail "chain $index lists $name, [expr {$inst eq "NULL" ? "which is not in the database" : "a [[$inst getMaster] getName]"}]"
      continue
    }
    dict incr scan_flops $name
    if {[dict get $scan_flops $name] == 2} {
      fail "$name is listed in more than one place"
    }
  }
}
set missing 0
dict for {name seen} $scan_flops {
  if {$seen == 0} {
    incr missing
    if {$missing <= 20} {
      fail "$name is in no chain"
    }
  }
}
if {$missing > 20} {
  fail "[expr {$missing - 20}] more scan flops are in no chain"
}
puts [format "order file: %d chains, %d flops listed, %d scan flops in the database, %d missing, %d outside scan" \
  [llength $chains] $listed [dict size $scan_flops] $missing $plain_flops]
if {$failures} {
  error "the order file does not match the database ($failures faults)"
}

# netlist, and empty modules for cells without signal pins (tap cells)
write_verilog $out/frx.v
set stubs [open $out/physical_cells.v w]
set seen {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $seen [$master getName]]} continue
  dict set seen [$master getName] 1
  set signal_pins 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {SIGNAL CLOCK}} {
      incr signal_pins
    }
  }
  if {!$signal_pins} {
    puts $stubs "module [$master getName];\nendmodule"
  }
}
close $stubs

# scan flops for the testbench, in database order, and the chains as indices into that order
set index 0
set quoted {}
set bits {}
foreach name [dict keys $scan_flops] {
  dict set scan_flops $name $index
  lappend quoted [format {"%s"} [regsub -all {\\(.)} $name {\1}]]
  lappend bits [format "dut.%s.QN" [verilog_name $name]]
  incr index
}
set table [open $out/flops.svh w]
puts $table "localparam int FLOPS = $index;"
puts $table "localparam string FLOP_NAME \[FLOPS\] = '{\n  [join $quoted ",\n  "]\n};"
puts $table "logic \[FLOPS-1:0\] observed;"
puts $table "assign observed = {\n  [join [lreverse $bits] ",\n  "]\n};"
close $table

set table [open $out/chains.txt w]
puts $table [llength $chains]
foreach chain $chains {
  lassign $chain index clock names
  puts $table "$index [expr {$clock eq "axi_clk"}] [llength $names]"
  puts $table [join [lmap name $names {dict get $scan_flops $name}]]
}
close $table
