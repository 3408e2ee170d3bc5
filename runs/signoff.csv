name,figure,value
decode_part,bench_measured_end_ns,10033.4
decode_part,bench_sparse_symbols_per_kcycle_per_decoder,152.1
decode_part,bench_symbols_per_kcycle_per_decoder,479.1
decode_part,cell_area_um2,2315.52
decode_part,core_area_um2,19461.2
decode_part,die_area_um2,19461.2
decode_part,excepted_endpoints,0
decode_part,exceptions,1
decode_part,hold_slack_ns,0.010286
decode_part,period_ns,1.111
decode_part,power_mw,52.7438
decode_part,setup_slack_ns,0.173546
decode_part,synth_cells,13411
decode_part,timed_endpoints,19320
decode_part,wire_length_um,172331
