name,figure,value
sopris_fse,bench_contexts,8
sopris_fse,bench_cycles_per_lookup,3.271
sopris_fse,bench_latency_cycles,15
sopris_fse,cell_area_um2,8875.95
sopris_fse,core_area_um2,35526.7
sopris_fse,die_area_um2,37184.8
sopris_fse,excepted_endpoints,0
sopris_fse,exceptions,4
sopris_fse,hold_slack_ns,0.005943
sopris_fse,lookup_interval_by_contexts,26.168
sopris_fse,period_ns,1.176
sopris_fse,power_mw,35.0586
sopris_fse,setup_slack_ns,0.007461
sopris_fse,synth_cells,45689
sopris_fse,timed_endpoints,46068
sopris_fse,wire_length_um,595810
