# tclsh scripts/layout_checks/clock_tree.tcl, with CLOCK_SLOW and CLOCK_FAST (reports of scripts/clock_report.tcl)
source scripts/layout_checks/common.tcl

# every line of a report must be one of these, or the check stops
proc read_report {file} {
  set channel [open $file]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel
  set figures [dict create memories {}]
  set number {([-+]?[0-9]+\.[0-9])}
  foreach line $lines {
    if {[regexp {^corner (\S+), database (\S+)$} $line -> corner database]} {
      dict set figures corner $corner
      dict set figures database $database
    } elseif {[regexp {^clock\s+sinks\s+min ps\s+mean ps\s+max ps\s+skew ps$} $line]} {
    } elseif {[regexp "^(core_clk|axi_clk)\\s+(\\d+)\\s+$number\\s+$number\\s+$number\\s+$number\$" $line \
        -> clock sinks low mean high skew]} {
      dict set figures $clock [dict create sinks $sinks min $low mean $mean max $high skew $skew]
    } elseif {[regexp "^axi_clk mean - core_clk mean $number ps\$" $line -> offset]} {
      dict set figures offset $offset
    } elseif {[regexp "^(\\S+)/(wclk|rclk)\\s+$number ps\\s+$number ps from the core flops' mean\$" $line \
        -> memory pin time from_mean]} {
      dict set figures memories $memory $pin $from_mean
    } elseif {[regexp "^(setup|hold)\\s+WNS\\s+$number ps\\s+TNS\\s+$number ps\$" $line -> side worst total]} {
      dict set figures $side [list $worst $total]
    } else {
      stop "unparsed line in $file: $line"
    }
  }
  foreach key {corner database core_clk axi_clk offset setup hold} {
    if {![dict exists $figures $key]} {
      stop "$file has no $key figure"
    }
  }
  if {[dict size [dict get $figures memories]] != 10} {
    stop "$file gives [dict size [dict get $figures memories]] memories, not 10"
  }
  dict for {memory pins} [dict get $figures memories] {
    if {[dict size $pins] != 2} {
      stop "$file gives only [dict keys $pins] of $memory"
    }
  }
  return $figures
}

set databases {}
foreach corner {slow fast} {
  set file $::env(CLOCK_[string toupper $corner])
  if {![file exists $file]} {
    stop "$file does not exist"
  }
  set figures [read_report $file]
  set database [dict get $figures database]
  lappend databases $database
  if {![file exists $database]} {
    stop "$database, named in $file, does not exist"
  }
  check ${corner}_report [expr {[dict get $figures corner] eq $corner && [file mtime $file] >= [file mtime $database]}] \
    "corner [dict get $figures corner] in [stamp $file], database [stamp $database]"

  foreach clock {core_clk axi_clk} {
    dict with figures $clock {
      record ${corner}_$clock [format "insertion %.1f ps mean (%.1f to %.1f), skew %.1f ps over %d sinks, no bound stated" \
        $mean $min $max $skew $sinks]
    }
  }

  # The register tree is padded to the core tree's insertion, and the match is checked at both corners
  # against the 8 ps hold uncertainty of the paths between the domains.
  set offset [dict get $figures offset]
  check ${corner}_axi_pad [expr {abs($offset) <= 8}] [format "axi_clk mean %+.1f ps from core_clk mean, at most 8 ps either way" $offset]

  # The memories are clocked about 60 ps ahead of the flops' mean. The specification gives no tolerance,
  # so 50 to 70 ps is taken at SS. At FF the advance shrinks with the buffer delays and must stay an advance.
  dict for {memory pins} [dict get $figures memories] {
    set write_advance [expr {-[dict get $pins wclk]}]
    set read_advance [expr {-[dict get $pins rclk]}]
    if {$corner eq "slow"} {
      set passed [expr {min($write_advance, $read_advance) >= 50 && max($write_advance, $read_advance) <= 70}]
      set bound "50 to 70 ps"
    } else {
      set passed [expr {min($write_advance, $read_advance) > 0}]
      set bound "above 0 ps"
    }
    regsub -all {\\} $memory {} name
    check ${corner}_memory $passed [format "%s wclk and rclk ahead of the core flops' mean by %.1f and %.1f ps, %s" \
      $name $write_advance $read_advance $bound]
  }

  lassign [dict get $figures setup] worst total
  record ${corner}_setup "WNS $worst ps, TNS $total ps, judged by sign-off"
  lassign [dict get $figures hold] worst total
  record ${corner}_hold "WNS $worst ps, TNS $total ps, judged by sign-off"
}
check database [expr {[lindex $databases 0] eq [lindex $databases 1]}] "both corners from [lsort -unique $databases]"

finish clock_tree
