name,figure,value
dwtm,bench_cycles,18464
dwtm,bench_drain_cycles,1809
dwtm,bench_in_idle_in_lines,0
dwtm,bench_l1_latency_max,25
dwtm,bench_line_end_idle_max,0
dwtm,bench_tile_gap_cycles,1811
dwtm,cell_area_um2,19031.1
dwtm,core_area_um2,69213.7
dwtm,die_area_um2,70425
dwtm,excepted_endpoints,8
dwtm,exceptions,4
dwtm,hold_slack_ns,0.006821
dwtm,max_delays_ns,0.68
dwtm,period_ns,0.68
dwtm,power_mw,177.766
dwtm,setup_slack_ns,0.00242
dwtm,synth_cells,100873
dwtm,timed_endpoints,106902
dwtm,wire_length_um,864672
