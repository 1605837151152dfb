name,figure,value
dwtm,bench_cycles,36848
dwtm,bench_drain_cycles,3553
dwtm,bench_in_idle_in_lines,0
dwtm,bench_l1_latency_max,21
dwtm,bench_line_end_idle_max,1
dwtm,bench_tile_gap_cycles,3555
dwtm,cell_area_um2,15289.4
dwtm,core_area_um2,57196.2
dwtm,die_area_um2,61411.1
dwtm,excepted_endpoints,13
dwtm,exceptions,5
dwtm,hold_slack_ns,0.006524
dwtm,max_delays_ns,5.68
dwtm,period_ns,0.68
dwtm,power_mw,148.663
dwtm,setup_slack_ns,0.00772
dwtm,synth_cells,83320
dwtm,timed_endpoints,89078
dwtm,wire_length_um,671070
