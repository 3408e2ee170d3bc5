name,figure,value
decode_part,bench_measured_end_ns,10001.2
decode_part,bench_sparse_symbols_per_kcycle_per_decoder,151.4
decode_part,bench_symbols_per_kcycle_per_decoder,481.1
decode_part,cell_area_um2,2364.8
decode_part,core_area_um2,18549.7
decode_part,die_area_um2,18580.3
decode_part,excepted_endpoints,0
decode_part,exceptions,1
decode_part,hold_slack_ns,0.007734
decode_part,period_ns,1.111
decode_part,power_mw,52.8842
decode_part,setup_slack_ns,0.155882
decode_part,synth_cells,14093
decode_part,timed_endpoints,19330
decode_part,wire_length_um,133258
feeder_top,bench_measured_end_ns,10001.2
feeder_top,bench_sparse_symbols_per_kcycle_per_decoder,151.4
feeder_top,bench_symbols_per_kcycle_per_decoder,481.1
feeder_top,cell_area_um2,13939.3
feeder_top,core_area_um2,239314
feeder_top,die_area_um2,239314
feeder_top,excepted_endpoints,0
feeder_top,exceptions,1
feeder_top,hold_slack_ns,0.009781
feeder_top,period_ns,1.111
feeder_top,power_mw,437.591
feeder_top,setup_slack_ns,0.030431
feeder_top,synth_cells,47445
feeder_top,timed_endpoints,114130
feeder_top,wire_length_um,2.00392e+06
