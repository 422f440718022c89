name,figure,value
frx,bench_cell_interval_cycles,10
frx,bench_drain_interval_cycles,8
frx,bench_load_edges_after_sync,11
frx,bench_release_view_least_seen,6
frx,bench_release_view_most_unseen,5
frx,cell_area_um2,9028.36
frx,core_area_um2,23339.8
frx,die_area_um2,24014.1
frx,excepted_endpoints,8
frx,exceptions,3
frx,hold_slack_ns,0.004652
frx,max_delays_ns,0.445
frx,period_ns,0.889
frx,power_mw,76.0587
frx,setup_slack_ns,0.005848
frx,synth_cells,55517
frx,timed_endpoints,48758
frx,wire_length_um,417733
