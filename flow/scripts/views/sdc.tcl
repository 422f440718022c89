source flow/scripts/views/open.tcl
set mode $::env(VIEWS_MODE)
foreach corner $corners {
  read_spef -corner $corner $views/frx_$corner.spef
}
read_sdc flow/frx_$mode.sdc

# The SDC places its port budgets through a helper of this machine's sign-off installation, which the top does
# not have. The constraints are therefore handed off resolved, with the reference pins that it chose.
write_sdc -no_timestamp $views/frx_$mode.sdc

# slacks for the check, which reads the written constraints back
set stream [open $work/frx_$mode.slack w]
foreach corner $corners {
  set scene [sta::find_scene $corner]
  foreach side {max min} {
    puts $stream [format "%s %s worst %.3f tns %.3f" $corner $side \
      [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
  }
}
close $stream
