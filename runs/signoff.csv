name,figure,value
frx,bench_cell_interval_cycles,10
frx,bench_drain_interval_cycles,8
frx,cell_area_um2,8898.45
frx,core_area_um2,23339.8
frx,die_area_um2,24014.1
frx,excepted_endpoints,8
frx,exceptions,3
frx,hold_slack_ns,0.005837
frx,max_delays_ns,0.445
frx,period_ns,0.889
frx,power_mw,76.6425
frx,setup_slack_ns,0.027416
frx,synth_cells,53525
frx,timed_endpoints,47663
frx,wire_length_um,402446
