# openroad -exit -no_init scripts/scan_shift/inject_faults.tcl, with SCAN_DB, SCAN_CHAINS and FAULT_DIR
read_db $::env(SCAN_DB)
set block [ord::get_db_block]
set out $::env(FAULT_DIR)

set lines {}
set chains {}
set chain_of {}
set file [open $::env(SCAN_CHAINS)]
while {[gets $file line] >= 0} {
  lappend lines $line
  set names [lrange $line 4 end]
  foreach name $names {
    dict set chain_of $name [llength $chains]
  }
  lappend chains $names
}
close $file

proc scan_input {chain position} {
  set name [lindex $::chains $chain $position]
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "$name is not in the database"
  }
  return [$inst findITerm SI]
}

proc reconnect {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

# reorder: two neighbours of chain 2 change places, so the chain keeps its length and the flush alone passes
set first [scan_input 2 100]
set second [scan_input 2 101]
set third [scan_input 2 102]
set nets [lmap iterm [list $first $second $third] {$iterm getNet}]
reconnect $second [lindex $nets 0]
reconnect $first [lindex $nets 2]
reconnect $third [lindex $nets 1]
puts "reorder: chain 2 positions 100 and 101 exchanged"

# crossing: the scan inputs at position 200 of chains 5 and 9 swap nets
set left [scan_input 5 200]
set right [scan_input 9 200]
set left_net [$left getNet]
reconnect $left [$right getNet]
reconnect $right $left_net
puts "crossing: chains 5 and 9 swap the scan input at position 200"

# closed gate: the first stage clock gate whose flops sit in none of the chains above gets its test pin tied low
proc gated_flops {gate} {
  set found {}
  set frontier [list [[$gate findITerm GCLK] getNet]]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master]} {
          lappend found [$inst getName]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master] && [[$inst findITerm Y] getNet] ne "NULL"} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set frontier $next
  }
  return $found
}

set failing {2 5 9}
set gate ""
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set flops [gated_flops $inst]
  set gate_chains [lsort -unique -integer [lmap name $flops {dict get $chain_of $name}]]
  set overlap 0
  foreach chain $gate_chains {
    if {$chain in $failing} {
      set overlap 1
    }
  }
  if {[llength $flops] && !$overlap} {
    set gate $inst
    break
  }
}
if {$gate eq ""} {
  error "no clock gate drives flops outside chains $failing"
}
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] scan_fault_tie]
set tie_net [odb::dbNet_create $block scan_fault_low]
[$tie findITerm L] connect $tie_net
reconnect [$gate findITerm SE] $tie_net
lappend failing {*}$gate_chains
puts "closed gate: [$gate getName] with [llength $flops] flops in chains $gate_chains has SE tied low"

write_db $out/faulty.odb
set file [open $out/faulty.expected w]
puts $file [lsort -unique -integer $failing]
close $file

# order files: two neighbours of chain 7 exchanged, and one flop of chain 13 listed again in chain 12
proc write_order {path lines} {
  set file [open $path w]
  puts $file [join $lines "\n"]
  close $file
}
set line [lindex $lines 7]
write_order $out/swapped.chains [lreplace $lines 7 7 [lreplace $line 304 305 [lindex $line 305] [lindex $line 304]]]
set line [lindex $lines 12]
write_order $out/duplicated.chains [lreplace $lines 12 12 [lreplace $line 4 4 [lindex $lines 13 4]]]
puts "order files: chain 7 positions 300 and 301 exchanged, chain 12 position 0 repeats chain 13 position 0"
