source flow/scripts/views/open.tcl
set corner $::env(VIEWS_CORNERS)
set view $views/frx_$corner

# The platform's extraction rules hold one RC corner, so both corners get the same parasitics.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
switch $::env(VIEWS_PARASITICS) {
  extract {
    if {!$routed} {
      error "$::env(VIEWS_DB) has no routed net, so there is nothing to extract"
    }
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $view.spef
  }
  estimate {
    puts "views: parasitics estimated from placement, not fit for hand-off"
    source $::env(SET_RC_TCL)
    estimate_parasitics -placement -spef_file $view.spef
  }
  default {
    error "VIEWS_PARASITICS is extract or estimate, not $::env(VIEWS_PARASITICS)"
  }
}
read_spef $view.spef

# The top gives the ports its own drivers, and a driver kept in the model adds its delay to every arc from its
# port. The loads go too, because estimated parasitics would carry them into the model's tables.
set environment {}
foreach command {set_driving_cell set_load} {
  rename $command sdc_$command
  proc $command {args} [format {lappend ::environment [list %s {*}$args]} $command]
}
# The SDC's derates, the memory's 10% among them, stay in force, but write_timing_model applies no derate.
# No path between a port and a register passes through a memory, so the memory's derate could change no arc.
read_sdc flow/frx_func.sdc
foreach command {set_driving_cell set_load} {
  rename $command ""
  rename sdc_$command $command
}
puts "views: [llength $environment] driver and load commands of the SDC left out"
write_timing_model -library_name frx_$corner -cell_name frx $view.lib

# The model gives the supply ports as signal inputs. They become supply pins, as in the kit's own libraries.
set stream [open $view.lib]
set text [read $stream]
close $stream
if {![regexp -line {^(\s*nom_voltage\s*:\s*([0-9.]+)\s*;)$} $text -> line voltage]} {
  error "$view.lib gives no nominal voltage"
}
set supplies {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  set type [dict get {POWER primary_power GROUND primary_ground} [$bterm getSigType]]
  set name [$bterm getName]
  set pin "    pin(\"$name\") {\n      direction : input;\n      capacitance : 0.0000;\n    }"
  if {[string first $pin $text] < 0} {
    error "$view.lib has no input pin $name to turn into a supply pin"
  }
  set text [string map [list $pin "    pg_pin(\"$name\") {\n      pg_type : $type;\n      voltage_name : $name;\n    }"] $text]
  append supplies "\n  voltage_map ($name, [expr {$type eq "primary_power" ? $voltage : 0}]);"
}
set text [string map [list $line $line$supplies] $text]
set stream [open $view.lib w]
puts -nonewline $stream $text
close $stream

# the same model with the SDC's drivers, for the check
foreach call $environment {
  if {[lindex $call 0] eq "set_driving_cell"} {
    {*}$call
  }
}
write_timing_model -library_name frx_$corner -cell_name frx $work/frx_$corner.driven.lib
