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
mqm_slice,cell_area_um2,2886.99
mqm_slice,core_area_um2,16593.6
mqm_slice,die_area_um2,17179.8
mqm_slice,excepted_endpoints,0
mqm_slice,exceptions,4
mqm_slice,hold_slack_ns,0.009398
mqm_slice,period_ns,1.176
mqm_slice,power_mw,69.6487
mqm_slice,setup_slack_ns,0.044593
mqm_slice,synth_cells,15465
mqm_slice,timed_endpoints,16684
mqm_slice,wire_length_um,167201
mqm_slice_900,bench_appends_per_cycle,8
mqm_slice_900,bench_cycles,5954
mqm_slice_900,bench_deq_answer_cycles,7
mqm_slice_900,bench_idle_from_ns,6176.05
mqm_slice_900,bench_idle_to_ns,6620.85
mqm_slice_900,bench_in_per_cycle,4
mqm_slice_900,bench_load_from_ns,1977.14
mqm_slice_900,bench_load_to_ns,3089.14
mqm_slice_900,bench_out_per_cycle,3.99
mqm_slice_900,bench_uc_dequeueable_cycles,5
mqm_slice_900,cell_area_um2,2831.98
mqm_slice_900,core_area_um2,16593.6
mqm_slice_900,die_area_um2,17179.8
mqm_slice_900,excepted_endpoints,0
mqm_slice_900,exceptions,4
mqm_slice_900,hold_slack_ns,0.009473
mqm_slice_900,period_ns,1.111
mqm_slice_900,power_mw,73.6547
mqm_slice_900,setup_slack_ns,0.022162
mqm_slice_900,synth_cells,15564
mqm_slice_900,timed_endpoints,16684
mqm_slice_900,wire_length_um,166716
mqm_slice_900_eco,bench_appends_per_cycle,7.93
mqm_slice_900_eco,bench_cycles,5962
mqm_slice_900_eco,bench_deq_answer_cycles,7
mqm_slice_900_eco,bench_idle_from_ns,6184.94
mqm_slice_900_eco,bench_idle_to_ns,6629.74
mqm_slice_900_eco,bench_in_per_cycle,4
mqm_slice_900_eco,bench_load_from_ns,1977.14
mqm_slice_900_eco,bench_load_to_ns,3089.14
mqm_slice_900_eco,bench_out_per_cycle,3.99
mqm_slice_900_eco,bench_uc_dequeueable_cycles,5
mqm_slice_900_eco,cell_area_um2,2858.92
mqm_slice_900_eco,core_area_um2,16593.6
mqm_slice_900_eco,die_area_um2,17179.8
mqm_slice_900_eco,excepted_endpoints,1
mqm_slice_900_eco,exceptions,5
mqm_slice_900_eco,hold_slack_ns,0.009544
mqm_slice_900_eco,period_ns,1.111
mqm_slice_900_eco,power_mw,73.8214
mqm_slice_900_eco,setup_slack_ns,0.030704
mqm_slice_900_eco,synth_cells,14930
mqm_slice_900_eco,timed_endpoints,16790
mqm_slice_900_eco,wire_length_um,175764
mqm_slice_eco,bench_appends_per_cycle,7.93
mqm_slice_eco,bench_cycles,5962
mqm_slice_eco,bench_deq_answer_cycles,7
mqm_slice_eco,bench_idle_from_ns,6540.91
mqm_slice_eco,bench_idle_to_ns,7011.31
mqm_slice_eco,bench_in_per_cycle,4
mqm_slice_eco,bench_load_from_ns,2090.93
mqm_slice_eco,bench_load_to_ns,3266.93
mqm_slice_eco,bench_out_per_cycle,3.99
mqm_slice_eco,bench_uc_dequeueable_cycles,5
mqm_slice_eco,cell_area_um2,2910.11
mqm_slice_eco,core_area_um2,16593.6
mqm_slice_eco,die_area_um2,17179.8
mqm_slice_eco,excepted_endpoints,1
mqm_slice_eco,exceptions,5
mqm_slice_eco,hold_slack_ns,0.009186
mqm_slice_eco,period_ns,1.176
mqm_slice_eco,power_mw,69.7958
mqm_slice_eco,setup_slack_ns,0.045279
mqm_slice_eco,synth_cells,15117
mqm_slice_eco,timed_endpoints,16790
mqm_slice_eco,wire_length_um,175841
mqm_top,bench_appends_per_cycle,8
mqm_top,bench_cycles,5954
mqm_top,bench_deq_answer_cycles,7
mqm_top,bench_idle_from_ns,6531.5
mqm_top,bench_idle_to_ns,7001.9
mqm_top,bench_in_per_cycle,4
mqm_top,bench_load_from_ns,2090.93
mqm_top,bench_load_to_ns,3266.93
mqm_top,bench_out_per_cycle,3.99
mqm_top,bench_uc_dequeueable_cycles,5
mqm_top,cell_area_um2,8620.57
mqm_top,core_area_um2,96966.2
mqm_top,die_area_um2,183301
mqm_top,excepted_endpoints,8
mqm_top,exceptions,8
mqm_top,hold_slack_ns,0.007974
mqm_top,max_delays_ns,1.176
mqm_top,period_ns,1.176
mqm_top,power_mw,575.145
mqm_top,setup_slack_ns,0.109214
mqm_top,synth_cells,44739
mqm_top,timed_endpoints,41568
mqm_top,wire_length_um,790561
mqm_top_900,bench_appends_per_cycle,8
mqm_top_900,bench_cycles,5954
mqm_top_900,bench_deq_answer_cycles,7
mqm_top_900,bench_idle_from_ns,6176.05
mqm_top_900,bench_idle_to_ns,6620.85
mqm_top_900,bench_in_per_cycle,4
mqm_top_900,bench_load_from_ns,1977.14
mqm_top_900,bench_load_to_ns,3089.14
mqm_top_900,bench_out_per_cycle,3.99
mqm_top_900,bench_uc_dequeueable_cycles,5
mqm_top_900,cell_area_um2,8199.22
mqm_top_900,core_area_um2,96966.2
mqm_top_900,die_area_um2,183301
mqm_top_900,excepted_endpoints,8
mqm_top_900,exceptions,8
mqm_top_900,hold_slack_ns,0.008864
mqm_top_900,max_delays_ns,1.111
mqm_top_900,period_ns,1.111
mqm_top_900,power_mw,19.7591
mqm_top_900,setup_slack_ns,0.063065
mqm_top_900,synth_cells,39042
mqm_top_900,timed_endpoints,41570
mqm_top_900,wire_length_um,801627
mqm_top_900_eco,bench_appends_per_cycle,7.93
mqm_top_900_eco,bench_cycles,5962
mqm_top_900_eco,bench_deq_answer_cycles,7
mqm_top_900_eco,bench_idle_from_ns,6184.94
mqm_top_900_eco,bench_idle_to_ns,6629.74
mqm_top_900_eco,bench_in_per_cycle,4
mqm_top_900_eco,bench_load_from_ns,1977.14
mqm_top_900_eco,bench_load_to_ns,3089.14
mqm_top_900_eco,bench_out_per_cycle,3.99
mqm_top_900_eco,bench_uc_dequeueable_cycles,5
mqm_top_900_eco,cell_area_um2,8230.26
mqm_top_900_eco,core_area_um2,96966.2
mqm_top_900_eco,die_area_um2,183301
mqm_top_900_eco,excepted_endpoints,8
mqm_top_900_eco,exceptions,8
mqm_top_900_eco,hold_slack_ns,0.009077
mqm_top_900_eco,max_delays_ns,1.111
mqm_top_900_eco,period_ns,1.111
mqm_top_900_eco,power_mw,19.8157
mqm_top_900_eco,setup_slack_ns,0.070711
mqm_top_900_eco,synth_cells,39042
mqm_top_900_eco,timed_endpoints,41618
mqm_top_900_eco,wire_length_um,803712
mqm_top_eco,bench_appends_per_cycle,7.93
mqm_top_eco,bench_cycles,5962
mqm_top_eco,bench_deq_answer_cycles,7
mqm_top_eco,bench_idle_from_ns,6540.91
mqm_top_eco,bench_idle_to_ns,7011.31
mqm_top_eco,bench_in_per_cycle,4
mqm_top_eco,bench_load_from_ns,2090.93
mqm_top_eco,bench_load_to_ns,3266.93
mqm_top_eco,bench_out_per_cycle,3.99
mqm_top_eco,bench_uc_dequeueable_cycles,5
mqm_top_eco,cell_area_um2,8643.67
mqm_top_eco,core_area_um2,96966.2
mqm_top_eco,die_area_um2,183301
mqm_top_eco,excepted_endpoints,8
mqm_top_eco,exceptions,8
mqm_top_eco,hold_slack_ns,0.007718
mqm_top_eco,max_delays_ns,1.176
mqm_top_eco,period_ns,1.176
mqm_top_eco,power_mw,576.355
mqm_top_eco,setup_slack_ns,0.062489
mqm_top_eco,synth_cells,44739
mqm_top_eco,timed_endpoints,41616
mqm_top_eco,wire_length_um,791909
