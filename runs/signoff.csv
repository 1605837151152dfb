name,figure,value
dwtm,bench_cycles,18688
dwtm,bench_drain_cycles,2033
dwtm,bench_in_idle_in_lines,0
dwtm,bench_l1_latency_max,25
dwtm,bench_line_end_idle_max,0
dwtm,bench_tile_gap_cycles,2035
dwtm,cell_area_um2,19614.4
dwtm,core_area_um2,69213.7
dwtm,die_area_um2,70425
dwtm,excepted_endpoints,8
dwtm,exceptions,4
dwtm,hold_slack_ns,0.004
dwtm,max_delays_ns,0.68
dwtm,period_ns,0.68
dwtm,power_mw,187.802
dwtm,setup_slack_ns,0.001599
dwtm,synth_cells,108856
dwtm,timed_endpoints,109716
dwtm,wire_length_um,875872
