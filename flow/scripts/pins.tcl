source flow/scripts/open.tcl

set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# Spread the ports evenly along part of an edge, in the order given: the west and east edges run from
# north to south, the south edge from west to east. A pin is one track wide and long enough for the
# layer's minimum area.
proc place_along {edge names from to} {
  set step [expr {($to - $from) / double([llength $names])}]
  set position [expr {$from + $step / 2}]
  foreach name $names {
    switch $edge {
      west {
        place_pin -pin_name $name -layer M4 -location [list 0 [expr {$::die_height - $position}]] \
          -pin_size {0.096 0.024} -force_to_die_boundary
      }
      east {
        place_pin -pin_name $name -layer M4 -location [list $::die_width [expr {$::die_height - $position}]] \
          -pin_size {0.096 0.024} -force_to_die_boundary
      }
      south {
        place_pin -pin_name $name -layer M5 -location [list $position 0] \
          -pin_size {0.024 0.096} -force_to_die_boundary
      }
    }
    set position [expr {$position + $step}]
  }
}

proc bus {name width} {
  set names {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# plane links on the west edge, plane 0 at the north end
set names {}
for {set plane 0} {$plane < 10} {incr plane} {
  lappend names {*}[bus pl${plane}_data 32] pl${plane}_valid pl${plane}_sos
}
place_along west $names 0 $die_height

# egress on the east edge, lane 0 at the north end
set names [concat [bus eg_data 192] [bus eg_seq 16] eg_lost eg_last eg_valid eg_ready]
place_along east $names 0 $die_height

# Test, resets and clocks share the south edge with the register interface. The clock pins stand in the
# middle, where the trees are rooted.
set names [concat [bus scan_in 16] scan_en rst_n]
place_along south $names 0 [expr {0.3 * $die_width}]
place_along south {clk axi_clk} [expr {0.48 * $die_width}] [expr {0.52 * $die_width}]
set names [list axi_rst_n s_axi_awvalid s_axi_awready {*}[bus s_axi_awaddr 8] s_axi_wvalid s_axi_wready \
  {*}[bus s_axi_wdata 32] {*}[bus s_axi_wstrb 4] s_axi_bvalid s_axi_bready {*}[bus s_axi_bresp 2] \
  s_axi_arvalid s_axi_arready {*}[bus s_axi_araddr 8] s_axi_rvalid s_axi_rready {*}[bus s_axi_rdata 32] \
  {*}[bus s_axi_rresp 2]]
place_along south $names [expr {0.55 * $die_width}] [expr {0.9 * $die_width}]
place_along south [bus scan_out 16] [expr {0.9 * $die_width}] $die_width

# every port placed
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![llength [$bterm getBPins]]} {
    error "port [$bterm getName] has no pin"
  }
}

write_db $::env(STAGE_OUTPUT)
