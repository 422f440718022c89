# tclsh scripts/layout_checks/overflow.tcl, with ROUTE_REPORT, CONGESTION_REPORT and ROUTE_INPUT
source scripts/layout_checks/common.tcl
set report $::env(ROUTE_REPORT)
set congestion $::env(CONGESTION_REPORT)
set input $::env(ROUTE_INPUT)

# A report older than the database that the route stage starts from belongs to an earlier run.
foreach file [list $report $input] {
  if {![file exists $file]} {
    stop "$file does not exist"
  }
}
check current [expr {[file mtime $report] >= [file mtime $input]}] "[stamp $report], route input [stamp $input]"

# final congestion table of every global route in the report, one row a layer and a total
set channel [open $report]
set lines [split [read $channel] \n]
close $channel
set tables 0
set layers {}
set state outside
foreach line $lines {
  switch -regexp -matchvar fields -- $line {
    {GRT-0096\] Final congestion report} {
      incr tables
      set state header
    }
    {^Layer\s+Resource\s+Demand\s+Usage \(%\)\s+Max H / Max V / Total Overflow$} {
      if {$state ne "header"} {
        stop "table header out of place in $report: $line"
      }
      set state rule
    }
    {^-+$} {
      switch $state {
        rule {set state rows}
        rows {set state total}
        default {}
      }
    }
    {^(\S+)\s+(\d+)\s+(\d+)\s+([0-9.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)$} {
      lassign $fields -> layer resource demand usage horizontal vertical total
      if {$state eq "rows"} {
        dict set layers $layer [list $tables $horizontal $vertical $total]
        check overflow_$layer [expr {$total == 0 && $horizontal == 0 && $vertical == 0}] \
          "route $tables: total overflow $total, max $horizontal horizontal and $vertical vertical, usage $usage%"
      } elseif {$state eq "total" && $layer eq "Total"} {
        check overflow_total [expr {$total == 0}] "route $tables: total overflow $total on $resource resources"
        set state outside
      } else {
        stop "unparsed line in $report: $line"
      }
    }
    default {
      if {$state eq "total"} {
        stop "the congestion table of $report ends without its Total row"
      } elseif {$state ne "outside"} {
        stop "unparsed line in the congestion table of $report: $line"
      }
      if {[regexp {WARNING GRT-\d+\].*(overflow|congestion)|ERROR} $line]} {
        check router_message 0 [string trim $line]
      }
    }
  }
}
if {!$tables || $state ne "outside"} {
  stop "$report holds no complete final congestion report"
}
foreach layer {M2 M3 M4 M5 M6 M7} {
  if {![dict exists $layers $layer]} {
    stop "$report has no row for $layer"
  }
}

# The router writes the congestion report only when it overflows, one entry of four lines a congested
# region.
if {![file exists $congestion]} {
  record congestion "no $congestion, so the router found no congested region"
} elseif {[file mtime $congestion] < [file mtime $input]} {
  record congestion "$congestion is older than $input and belongs to an earlier run"
} else {
  set channel [open $congestion]
  set regions 0
  set overflow 0
  foreach line [split [read $channel] \n] {
    if {[regexp {^violation type: } $line]} {
      incr regions
    } elseif {[regexp {^\s+comment: capacity:\d+ usage:\d+ overflow:(\d+)$} $line -> amount]} {
      incr overflow $amount
    } elseif {![regexp {^\s+(srcs: |bbox = )} $line] && $line ne ""} {
      stop "unparsed line in $congestion: $line"
    }
  }
  close $channel
  check congestion [expr {!$regions}] "$regions congested regions, overflow $overflow, in $congestion"
}

finish overflow
