name,figure,value
kiviuq_lzwd,bench_bytes_per_cycle,1.187
kiviuq_lzwd,bench_four_stream_bytes_per_cycle,1.325
kiviuq_lzwd,bench_lone_bytes_per_cycle,0.38
kiviuq_lzwd,bench_longstring_bytes_per_cycle,1.014
kiviuq_lzwd,cell_area_um2,9839.72
kiviuq_lzwd,core_area_um2,125437
kiviuq_lzwd,die_area_um2,128579
kiviuq_lzwd,excepted_endpoints,5937
kiviuq_lzwd,exceptions,11
kiviuq_lzwd,hold_slack_ns,0.015863
kiviuq_lzwd,max_delays_ns,13.052
kiviuq_lzwd,period_ns,1.176
kiviuq_lzwd,power_mw,130.164
kiviuq_lzwd,setup_slack_ns,0.17526
kiviuq_lzwd,synth_cells,49816
kiviuq_lzwd,timed_endpoints,62862
kiviuq_lzwd,wire_length_um,714138
kiviuq_lzwd_1ghz,bench_bytes_per_cycle,1.188
kiviuq_lzwd_1ghz,bench_four_stream_bytes_per_cycle,1.326
kiviuq_lzwd_1ghz,bench_lone_bytes_per_cycle,0.38
kiviuq_lzwd_1ghz,bench_longstring_bytes_per_cycle,1.014
kiviuq_lzwd_1ghz,cell_area_um2,9881.73
kiviuq_lzwd_1ghz,core_area_um2,125437
kiviuq_lzwd_1ghz,die_area_um2,128579
kiviuq_lzwd_1ghz,excepted_endpoints,5937
kiviuq_lzwd_1ghz,exceptions,11
kiviuq_lzwd_1ghz,hold_slack_ns,0.015292
kiviuq_lzwd_1ghz,max_delays_ns,12.876
kiviuq_lzwd_1ghz,period_ns,1
kiviuq_lzwd_1ghz,power_mw,152.376
kiviuq_lzwd_1ghz,setup_slack_ns,0.093391
kiviuq_lzwd_1ghz,synth_cells,50143
kiviuq_lzwd_1ghz,timed_endpoints,62862
kiviuq_lzwd_1ghz,wire_length_um,695464
kiviuq_lzwd_1ghz_eco,bench_bytes_per_cycle,1.188
kiviuq_lzwd_1ghz_eco,bench_fillload_bytes_per_cycle,1.193
kiviuq_lzwd_1ghz_eco,bench_four_stream_bytes_per_cycle,1.326
kiviuq_lzwd_1ghz_eco,bench_lone_bytes_per_cycle,0.38
kiviuq_lzwd_1ghz_eco,bench_longstring_bytes_per_cycle,1.014
kiviuq_lzwd_1ghz_eco,cell_area_um2,9892.98
kiviuq_lzwd_1ghz_eco,core_area_um2,125437
kiviuq_lzwd_1ghz_eco,die_area_um2,128579
kiviuq_lzwd_1ghz_eco,excepted_endpoints,5965
kiviuq_lzwd_1ghz_eco,exceptions,11
kiviuq_lzwd_1ghz_eco,hold_slack_ns,0.015301
kiviuq_lzwd_1ghz_eco,max_delays_ns,12.876
kiviuq_lzwd_1ghz_eco,period_ns,1
kiviuq_lzwd_1ghz_eco,power_mw,152.998
kiviuq_lzwd_1ghz_eco,setup_slack_ns,0.09331
kiviuq_lzwd_1ghz_eco,synth_cells,50110
kiviuq_lzwd_1ghz_eco,timed_endpoints,62918
kiviuq_lzwd_1ghz_eco,wire_length_um,697879
kiviuq_lzwd_eco,bench_bytes_per_cycle,1.187
kiviuq_lzwd_eco,bench_fillload_bytes_per_cycle,1.193
kiviuq_lzwd_eco,bench_four_stream_bytes_per_cycle,1.325
kiviuq_lzwd_eco,bench_lone_bytes_per_cycle,0.38
kiviuq_lzwd_eco,bench_longstring_bytes_per_cycle,1.014
kiviuq_lzwd_eco,cell_area_um2,9852.41
kiviuq_lzwd_eco,core_area_um2,125437
kiviuq_lzwd_eco,die_area_um2,128579
kiviuq_lzwd_eco,excepted_endpoints,5965
kiviuq_lzwd_eco,exceptions,11
kiviuq_lzwd_eco,hold_slack_ns,0.015861
kiviuq_lzwd_eco,max_delays_ns,13.052
kiviuq_lzwd_eco,period_ns,1.176
kiviuq_lzwd_eco,power_mw,130.201
kiviuq_lzwd_eco,setup_slack_ns,0.178271
kiviuq_lzwd_eco,synth_cells,49935
kiviuq_lzwd_eco,timed_endpoints,62918
kiviuq_lzwd_eco,wire_length_um,716692
