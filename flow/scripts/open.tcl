source $::env(FLOW_VARS)
source $::env(PLATFORM_TCL)

# corners
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}

# design
if {[file extension $::env(STAGE_INPUT)] eq ".v"} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_verilog $::env(STAGE_INPUT)
  link_design $::env(DESIGN_NAME)
} else {
  read_db $::env(STAGE_INPUT)
}

# A name in the SDC that matches nothing stops the flow.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command sdc_$command
  proc $command {args} [format {
    set found [sdc_%1$s {*}$args]
    if {![llength $found]} {
      error "%1$s $args matches nothing"
    }
    return $found
  } $command]
}
read_sdc flow/frx_func.sdc
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command ""
  rename sdc_$command $command
}
source $::env(SET_RC_TCL)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

proc to_dbu {microns} {
  return [expr {round($microns * $::dbu)}]
}

# An unconstrained endpoint, an unclocked register, an input without delay or a loop stops the flow.
proc check_constraints {} {
  utl::redirectStringBegin
  check_setup -verbose
  set found [string trim [utl::redirectStringEnd]]
  if {$found ne ""} {
    puts $found
    error "check_setup is not clean"
  }
}
