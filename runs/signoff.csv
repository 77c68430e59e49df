name,figure,value
mqm_slice,bench_appends_per_cycle,8
mqm_slice,bench_cycles,5954
mqm_slice,bench_deq_answer_cycles,7
mqm_slice,bench_idle_from_ns,6531.5
mqm_slice,bench_idle_to_ns,7001.9
mqm_slice,bench_in_per_cycle,4
mqm_slice,bench_load_from_ns,2090.93
mqm_slice,bench_load_to_ns,3266.93
mqm_slice,bench_out_per_cycle,3.99
mqm_slice,bench_uc_dequeueable_cycles,5
mqm_slice,cell_area_um2,2913.16
mqm_slice,core_area_um2,16227.5
mqm_slice,die_area_um2,16807.2
mqm_slice,excepted_endpoints,0
mqm_slice,exceptions,4
mqm_slice,hold_slack_ns,0.008122
mqm_slice,period_ns,1.176
mqm_slice,power_mw,69.7326
mqm_slice,setup_slack_ns,0.038683
mqm_slice,synth_cells,15427
mqm_slice,timed_endpoints,16684
mqm_slice,wire_length_um,169444
