name,figure,value
bitonto_itc,bench_drain_cycles_per_slice,1
bitonto_itc,bench_drain_end_ns,1384.32
bitonto_itc,bench_drain_start_ns,1324.91
bitonto_itc,bench_lanes,9
bitonto_itc,bench_sustained_cycles_per_slice,9
bitonto_itc,cell_area_um2,9233.06
bitonto_itc,core_area_um2,54586.6
bitonto_itc,die_area_um2,56829.8
bitonto_itc,excepted_endpoints,12
bitonto_itc,exceptions,12
bitonto_itc,hold_slack_ns,0.00301
bitonto_itc,max_delays_ns,10.943
bitonto_itc,period_ns,0.943
bitonto_itc,power_mw,76.9762
bitonto_itc,setup_slack_ns,0.018037
bitonto_itc,sustained_slice_ratio,1
bitonto_itc,synth_cells,58641
bitonto_itc,timed_endpoints,73333
bitonto_itc,wire_length_um,814373
