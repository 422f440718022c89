# worst setup and hold slack at each timed port, in ps: {port {setup hold}}
proc port_slacks {} {
  set slacks {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in {clk axi_clk rst_n axi_rst_n}} {
      continue
    }
    # the write data bits that no register reads
    if {[get_property $port direction] eq "input" && ![llength [get_fanout -from $port -endpoints_only -flat]]} {
      continue
    }
    set setup [get_property $port slack_max]
    set hold [get_property $port slack_min]
    if {[string is double -strict $setup] && [string is double -strict $hold] && abs($setup) < 1e6 && abs($hold) < 1e6} {
      dict set slacks $name [list $setup $hold]
    }
  }
  return $slacks
}

proc write_slacks {path slacks} {
  set stream [open $path w]
  dict for {port values} $slacks {
    puts $stream [format "%s %.3f %.3f" $port {*}$values]
  }
  close $stream
}
