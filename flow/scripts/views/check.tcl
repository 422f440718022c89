set failures 0

proc check {name passed detail} {
  puts [format "%-4s %-22s %s" [expr {$passed ? "pass" : "FAIL"}] $name $detail]
  if {!$passed} {
    incr ::failures
  }
}

proc finish {what} {
  if {$::failures} {
    puts "$what: $::failures failed"
    exit 1
  }
  puts "$what: passed"
}

proc view {path} {
  if {![file exists $path]} {
    error "$path does not exist"
  }
  if {[file size $path] == 0} {
    error "$path is empty"
  }
  return $path
}

# ports as {name direction} pairs, against those of the synthesized netlist
proc compare_ports {name found} {
  set stream [open [view $::env(VIEWS_PORTS)]]
  set reference {}
  foreach line [split [read -nonewline $stream] \n] {
    dict set reference {*}$line
  }
  close $stream
  set wrong {}
  dict for {port direction} $reference {
    if {![dict exists $found $port]} {
      lappend wrong "$port missing"
    } elseif {[dict get $found $port] ne $direction} {
      lappend wrong "$port [dict get $found $port], not $direction"
    }
  }
  dict for {port direction} $found {
    if {![dict exists $reference $port]} {
      lappend wrong "$port not in the design"
    }
  }
  check $name [expr {![llength $wrong]}] \
    "[dict size $found] ports, [dict size $reference] in the design[expr {[llength $wrong] ? ": " : ""}][join [lrange $wrong 0 4] {, }]"
}
