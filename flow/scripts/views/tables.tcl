# Rewrites the timing model's tables from this session's own paths. write_timing_model gives each output one
# table from its latest path, without derates, so a fast view written by it hides up to 47 ps of hold at the
# top. Its tables also keep the parasitics that were reduced before it set each load, which OpenSTA does not
# redo, so they grow too fast with the load (12 ps at 184 fF on eg_valid at FF). Here the SPEF is read again
# after each load, the clock-to-output tables take the latest path at the slow corner and the earliest at the
# fast one, and every value carries the SDC's derates. Without derates the same measurement must give the
# model's setup and hold constraints, and its clock-to-output at the smallest load of each table, which shows
# that both read the same paths.
set model $work/frx_$corner.model.lib
set role [dict get {slow max fast min} $corner]
set tolerance {constraint 0.5 cell 1.5}

# groups of the model: pin to a list of {related type}, and the load index of its tables
set stream [open $model]
set text [read $stream]
close $stream
set groups {}
set index_of {}
set pin ""
set related ""
foreach line [split $text \n] {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set related ""
  }
  regexp {related_pin : "([^"]+)"} $line -> related
  if {[regexp {timing_type : (\w+)} $line -> type] && $type in {rising_edge setup_rising hold_rising}} {
    dict lappend groups $pin [list $related $type]
  }
  if {[regexp {^\s*index_1\("([^"]+)"\)} $line -> index] && ![dict exists $index_of $pin]} {
    dict set index_of $pin [lmap value [split $index ,] {string trim $value}]
  }
}

set outputs {}
set inputs {}
dict for {pin list} $groups {
  foreach group $list {
    lassign $group related type
    if {$type eq "rising_edge"} {
      lappend outputs $pin
    } else {
      dict set inputs $pin $related 1
    }
  }
}
puts "views: [llength $outputs] clock-to-output groups and [dict size $inputs] constrained inputs in the model"

# Each output has its own load index, from its driver's strength, so the outputs are timed at every load of
# any index and each keeps its own.
set loads {}
set firsts {}
foreach pin $outputs {
  if {![dict exists $index_of $pin]} {
    error "$model gives $pin no load index"
  }
  lappend loads {*}[dict get $index_of $pin]
  lappend firsts [lindex [dict get $index_of $pin] 0]
}
set loads [lsort -real -unique $loads]
set firsts [lsort -real -unique $firsts]

# clock of each clock port
set clock_of {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_of [get_full_name $source] $clock
  }
}

# Path delays are taken from the clock edge at the block's pin, so no uncertainty or exception of the SDC may
# remain. The reset pins' bound replaces their setup check in the SDC, and the model keeps the plain check.
# The port budgets stay, because OpenSTA cannot remove an input delay with a reference pin, and each input's
# own arrival is taken off its paths instead.
set_clock_uncertainty 0 [all_clocks]
foreach launch [all_clocks] {
  foreach capture [all_clocks] {
    set_clock_uncertainty -from $launch -to $capture -setup 0
    set_clock_uncertainty -from $launch -to $capture -hold 0
  }
}
unset_path_exceptions -from [get_ports {rst_n axi_rst_n}]

# clock-to-output and transition at the outputs' present load, in ps, each path checked to start under the
# related clock
proc output_delays {} {
  set delays {}
  sta::find_requireds
  foreach pin $::outputs {
    set related [lindex [dict get $::groups $pin] 0 0]
    set port [sta::find_pin $pin]
    set vertex [lindex [$port vertices] 0]
    foreach edge {rise fall} {
      foreach side {min max} {
        set path [sta::vertex_worst_arrival_path_rf $vertex $edge $side]
        if {$path eq "NULL"} {
          error "no $side path reaches $pin ($edge)"
        }
        set start [[$path start_path] pin]
        set domains [get_full_name [get_property $start clock_domains]]
        if {$domains ne [get_full_name [dict get $::clock_of $related]]} {
          error "the $side path to $pin ($edge) starts at [get_full_name $start] in $domains, not under $related"
        }
        dict set delays [list $pin cell $edge $side] [expr {[$path arrival] * 1e12}]
        dict set delays [list $pin transition $edge $side] [get_property $port slew_${side}_$edge]
      }
    }
  }
  return $delays
}

# Setup and hold of each input against each related clock pin, in ps, from the slack of its paths less the
# input's own arrival. An input related to two clocks is timed to each clock's registers apart.
proc input_constraints {} {
  set constraints {}
  sta::find_requireds
  dict for {pin related} $::inputs {
    set vertex [lindex [[sta::find_pin $pin] vertices] 0]
    set launch [get_property [sta::find_pin $pin] clock_domains]
    if {![llength $launch]} {
      error "$pin has no input delay"
    }
    foreach source [dict keys $related] {
      set clock [dict get $::clock_of $source]
      # The clocks share their edges at 0 and one period divides the other, so the setup relation is the
      # shorter period.
      set period [tcl::mathfunc::min {*}[lmap other [concat $launch $clock] {get_property $other period}]]
      foreach edge {rise fall} {
        foreach {side type} {max setup_rising min hold_rising} {
          set path [sta::vertex_worst_arrival_path_rf $vertex $edge $side]
          if {$path eq "NULL"} {
            error "$pin has no $side arrival ($edge)"
          }
          set arrival [sta::time_sta_ui [$path arrival]]
          if {[dict size $related] == 1} {
            set slack [get_property [get_ports $pin] slack_${side}_$edge]
          } else {
            set ends [find_timing_paths -${edge}_from [get_ports $pin] -to $clock -path_delay $side \
              -group_path_count 1 -endpoint_path_count 1]
            if {![llength $ends]} {
              error "no $side path from $pin ($edge) to [get_name $clock]"
            }
            set slack [sta::time_sta_ui [[lindex $ends 0] slack]]
          }
          if {![string is double -strict $slack] || abs($slack) > 1e6} {
            error "no $side path from $pin ($edge) to [get_name $clock]: slack $slack"
          }
          set value [expr {$type eq "setup_rising" ? $period - $slack - $arrival : $arrival - $slack}]
          dict set constraints [list $pin $source $type $edge] $value
        }
      }
    }
  }
  return $constraints
}

# latest arrival at the load pins of each input, in ps: {pin edge} to a list in the order of the loads
proc load_arrivals {} {
  set arrivals {}
  sta::find_requireds
  dict for {pin related} $::inputs {
    set net [[$::block findBTerm $pin] getNet]
    set loads [get_pins -quiet -of_objects [get_nets [$net getName]] -filter "direction == input"]
    if {![llength $loads]} {
      error "$pin drives no load pin"
    }
    foreach load $loads {
      set vertex [lindex [[sta::find_pin [get_full_name $load]] vertices] 0]
      foreach edge {rise fall} {
        set path [sta::vertex_worst_arrival_path_rf $vertex $edge max]
        if {$path eq "NULL"} {
          error "no max arrival at [get_full_name $load] from $pin ($edge)"
        }
        dict lappend arrivals [list $pin $edge] [sta::time_sta_ui [$path arrival]]
      }
    }
  }
  return $arrivals
}

# The first load of each index also gives the measurement without derates, and the first load the input
# checks.
set derated_by_load {}
set nominal_by_load {}
foreach load $loads {
  set_load $load [get_ports $outputs]
  read_spef $view.spef
  dict set derated_by_load $load [output_delays]
  if {$load in $firsts} {
    unset_timing_derate
    dict set nominal_by_load $load [output_delays]
    if {$load == [lindex $loads 0]} {
      set nominal_inputs [input_constraints]
    }
    foreach call $derates {
      set_timing_derate {*}$call
    }
  }

  # The input checks are single values, so each is taken for the input edge that errs on the safe side at the
  # top: hold for an ideal edge, setup for the edge of the SDC's driver. OpenSTA puts a driver's delay on the
  # wires to the port's loads and not on the port's arrival, so the setup value would also hold the driver,
  # which the top times again in front of the pin (6 ps at SS). What the driver adds to the arrival at the
  # loads is taken off, the least of it where an input has several loads.
  if {$load == [lindex $loads 0]} {
    set ideal_inputs [input_constraints]
    set ideal_arrivals [load_arrivals]
    foreach call $environment {
      if {[lindex $call 0] eq "set_driving_cell"} {
        set ports [lmap port [lindex $call end] {expr {[dict exists $clock_of [get_full_name $port]] ? [continue] : $port}}]
        if {[llength $ports]} {
          {*}[lreplace $call end end $ports]
        }
      }
    }
    set driven_arrivals [load_arrivals]
    set derated_inputs {}
    dict for {key value} [input_constraints] {
      lassign $key pin related type edge
      if {$type eq "setup_rising"} {
        set shares [lmap driven [dict get $driven_arrivals [list $pin $edge]] ideal [dict get $ideal_arrivals [list $pin $edge]] {
          expr {$driven - $ideal}
        }]
        dict set derated_inputs $key [expr {$value - [tcl::mathfunc::min {*}$shares]}]
      } else {
        dict set derated_inputs $key [dict get $ideal_inputs $key]
      }
    }
  }
}
set_load 0 [get_ports $outputs]
read_spef $view.spef

# each output's values along its own index, and without derates at its first load
set derated_outputs {}
set nominal_outputs {}
foreach pin $outputs {
  set index [dict get $index_of $pin]
  foreach load $index {
    dict for {key value} [dict get $derated_by_load $load] {
      if {[lindex $key 0] eq $pin} {
        dict lappend derated_outputs $key $value
      }
    }
  }
  dict for {key value} [dict get $nominal_by_load [lindex $index 0]] {
    if {[lindex $key 0] eq $pin} {
      dict set nominal_outputs $key $value
    }
  }
}

# insertion delay of each clock, the mean over its registers as the port budgets count it, for the record
set stream [open $work/frx_$corner.clocks w]
foreach clock [all_clocks] {
  puts $stream [format "%s mean %.1f" [get_name $clock] [mean_clock_arrival [get_name $clock]]]
}
close $stream

# every table of the model as {pin related type table} to a list of values
proc model_tables {text} {
  set tables {}
  set pin ""
  set table ""
  foreach line [split $text \n] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set related ""
    }
    regexp {related_pin : "([^"]+)"} $line -> related
    regexp {timing_type : (\w+)} $line -> type
    regexp {^\s*(\w+)\((?:template_1|scalar)\)} $line -> table
    if {$table ne "" && [regexp {^\s*values\("([^"]+)"\)} $line -> values]} {
      dict set tables [list $pin $related $type $table] [lmap value [split $values ,] {string trim $value}]
      set table ""
    }
  }
  return $tables
}
set model_values [model_tables $text]

# measured values of a table, or nothing for a table that is not remeasured (clock tree paths)
proc measured {outputs inputs side pin related type table} {
  switch -glob $type/$table {
    rising_edge/cell_rise {return [dict get $outputs [list $pin cell rise $side]]}
    rising_edge/cell_fall {return [dict get $outputs [list $pin cell fall $side]]}
    rising_edge/rise_transition {return [dict get $outputs [list $pin transition rise $side]]}
    rising_edge/fall_transition {return [dict get $outputs [list $pin transition fall $side]]}
    *_rising/rise_constraint {return [list [dict get $inputs [list $pin $related $type rise]]]}
    *_rising/fall_constraint {return [list [dict get $inputs [list $pin $related $type fall]]]}
  }
  return {}
}

set differences {}
dict for {key values} $model_values {
  set kind [expr {[string match *constraint [lindex $key 3]] ? "constraint" : [string match cell_* [lindex $key 3]] ? "cell" : ""}]
  set nominal [measured $nominal_outputs $nominal_inputs max {*}$key]
  if {$kind eq "" || ![llength $nominal]} {
    continue
  }
  lappend differences [list [expr {abs([lindex $values 0] - [lindex $nominal 0])}] $kind \
    "[join $key /] [lindex $values 0] against [lindex $nominal 0]"]
}
set differences [lsort -real -decreasing -index 0 $differences]
set stream [open $work/frx_$corner.differences w]
foreach difference $differences {
  puts $stream [format "%.3f %s %s" {*}$difference]
}
close $stream
set beyond 0
foreach kind {constraint cell} {
  set worst [lsearch -inline -index 1 $differences $kind]
  puts [format "views: %d %s values of the model remeasured without derates, worst difference %.3f ps %s" \
    [llength [lsearch -all -index 1 $differences $kind]] $kind [lindex $worst 0] [lindex $worst 2]]
  if {![llength $worst] || [lindex $worst 0] > [dict get $tolerance $kind]} {
    incr beyond
  }
}
if {$beyond} {
  error "the remeasured paths differ from the model's tables beyond the tolerances in ps ($tolerance)"
}

# earliest and latest clock-to-output at the smallest load, and the input checks, for the record
set stream [open $work/frx_$corner.paths w]
puts $stream [format "%-18s %-8s %-12s %-5s %9s %9s %9s %9s" pin related type edge earliest latest \
  nominal_min nominal_max]
foreach pin $outputs {
  set related [lindex [dict get $groups $pin] 0 0]
  foreach edge {rise fall} {
    set values {}
    foreach delays [list $derated_outputs $nominal_outputs] {
      foreach side {min max} {
        lappend values [lindex [dict get $delays [list $pin cell $edge $side]] 0]
      }
    }
    puts $stream [format "%-18s %-8s %-12s %-5s %9.2f %9.2f %9.2f %9.2f" $pin $related rising_edge $edge {*}$values]
  }
}
dict for {key value} $derated_inputs {
  lassign $key pin related type edge
  puts $stream [format "%-18s %-8s %-12s %-5s %9s %9.2f %9s %9.2f" $pin $related $type $edge "" $value "" \
    [dict get $nominal_inputs $key]]
}
close $stream

# the view: the model with the measured values, supply pins and a header
set output {}
set pin ""
set table ""
foreach line [split $text \n] {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set related ""
  }
  regexp {related_pin : "([^"]+)"} $line -> related
  regexp {timing_type : (\w+)} $line -> type
  regexp {^\s*(\w+)\((?:template_1|scalar)\)} $line -> table
  if {$table ne "" && [regexp {^(\s*values\(")[^"]+("\).*)$} $line -> head tail]} {
    set values [measured $derated_outputs $derated_inputs $role $pin $related $type $table]
    if {[llength $values]} {
      set line $head[join [lmap value $values {format %.5f $value}] ,]$tail
    }
    set table ""
  }
  lappend output $line
}
set text [join $output \n]
