name,figure,value
decode_part,bench_measured_end_ns,10001.2
decode_part,bench_sparse_symbols_per_kcycle_per_decoder,151.4
decode_part,bench_symbols_per_kcycle_per_decoder,481.1
decode_part,cell_area_um2,2378.09
decode_part,core_area_um2,18549.7
decode_part,die_area_um2,18580.3
decode_part,excepted_endpoints,0
decode_part,exceptions,1
decode_part,hold_slack_ns,0.009513
decode_part,period_ns,1.111
decode_part,power_mw,52.7197
decode_part,setup_slack_ns,0.159104
decode_part,synth_cells,14116
decode_part,timed_endpoints,19330
decode_part,wire_length_um,132701
feeder_top,bench_measured_end_ns,10001.2
feeder_top,bench_sparse_symbols_per_kcycle_per_decoder,151.4
feeder_top,bench_symbols_per_kcycle_per_decoder,481.1
feeder_top,cell_area_um2,14027.4
feeder_top,core_area_um2,239314
feeder_top,die_area_um2,239314
feeder_top,excepted_endpoints,0
feeder_top,exceptions,1
feeder_top,hold_slack_ns,0.010609
feeder_top,period_ns,1.111
feeder_top,power_mw,436.508
feeder_top,setup_slack_ns,0.019918
feeder_top,synth_cells,47445
feeder_top,timed_endpoints,114247
feeder_top,wire_length_um,1.99567e+06
