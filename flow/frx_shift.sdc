# the tester shifts at 4 ns on both clock ports
set shift_period 4000

# scan_en selects the scan input of every flop and opens every clock gate
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] frx_func.sdc]
