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
