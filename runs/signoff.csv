name,figure,value
jloc_top,bench_cycles,174112
jloc_top,bench_idle_cycles,4000
jloc_top,bench_idle_end_ns,31040
jloc_top,bench_idle_start_ns,26040
jloc_top,bench_lf_only_steps_per_kcycle,3759
jloc_top,bench_lf_steps_per_kcycle,3997
jloc_top,bench_main_steps_per_kcycle,4001
jloc_top,bench_miss_limit_broadcast_walker0_max_outstanding,5
jloc_top,bench_miss_limit_broadcast_walker1_max_outstanding,5
jloc_top,bench_miss_limit_broadcast_walker2_max_outstanding,5
jloc_top,bench_miss_limit_broadcast_walker3_max_outstanding,5
jloc_top,bench_miss_limit_changed_walker0_max_outstanding,23
jloc_top,bench_miss_limit_changed_walker1_max_outstanding,24
jloc_top,bench_miss_limit_changed_walker2_max_outstanding,1
jloc_top,bench_miss_limit_changed_walker3_max_outstanding,2
jloc_top,bench_miss_limit_core_reset_walker0_max_outstanding,2
jloc_top,bench_miss_limit_core_reset_walker1_max_outstanding,23
jloc_top,bench_miss_limit_core_reset_walker2_max_outstanding,1
jloc_top,bench_miss_limit_core_reset_walker3_max_outstanding,5
jloc_top,bench_miss_limit_ring_reset_walker0_max_outstanding,24
jloc_top,bench_miss_limit_ring_reset_walker1_max_outstanding,24
jloc_top,bench_miss_limit_ring_reset_walker2_max_outstanding,24
jloc_top,bench_miss_limit_ring_reset_walker3_max_outstanding,24
jloc_top,bench_miss_limit_walker0_max_outstanding,1
jloc_top,bench_miss_limit_walker1_max_outstanding,2
jloc_top,bench_miss_limit_walker2_max_outstanding,23
jloc_top,bench_miss_limit_walker3_max_outstanding,24
jloc_top,bench_one_walker_busy_steps_per_kcycle,1000
jloc_top,bench_one_walker_end_ns,10455
jloc_top,bench_one_walker_index,0
jloc_top,bench_one_walker_other_steps_per_kcycle,33
jloc_top,bench_one_walker_rows_per_kcycle,133
jloc_top,bench_one_walker_start_ns,5455
jloc_top,bench_positions_per_kcycle,239
jloc_top,bench_short_positions_per_kcycle,1000
jloc_top,bench_text1_steps_per_kcycle,3998
jloc_top,bench_text2_steps_per_kcycle,3997
jloc_top,bench_text3_steps_per_kcycle,3998
jloc_top,bench_text4_steps_per_kcycle,3998
jloc_top,bench_text5_steps_per_kcycle,3998
jloc_top,bench_text6_steps_per_kcycle,3998
jloc_top,bench_walker0_steps_per_kcycle,1000
jloc_top,bench_walker1_steps_per_kcycle,1000
jloc_top,bench_walker2_steps_per_kcycle,1000
jloc_top,bench_walker3_steps_per_kcycle,1000
jloc_top,bench_window_cycles,12000
jloc_top,bench_window_end_ns,55665
jloc_top,bench_window_start_ns,40665
jloc_top,cell_area_um2,7112.37
jloc_top,core_area_um2,119276
jloc_top,die_area_um2,121039
jloc_top,excepted_endpoints,690
jloc_top,exceptions,10
jloc_top,hold_slack_ns,0.009286
jloc_top,max_delays_ns,1.25
jloc_top,period_ns,1.25
jloc_top,power_mw,101.321
jloc_top,setup_slack_ns,0.049792
jloc_top,synth_cells,17828
jloc_top,timed_endpoints,53874
jloc_top,wire_length_um,1.03594e+06
jloc_top_1ghz,bench_cycles,175392
jloc_top_1ghz,bench_idle_cycles,4000
jloc_top_1ghz,bench_idle_end_ns,28492
jloc_top_1ghz,bench_idle_start_ns,24492
jloc_top_1ghz,bench_lf_only_steps_per_kcycle,3757
jloc_top_1ghz,bench_lf_steps_per_kcycle,3999
jloc_top_1ghz,bench_main_steps_per_kcycle,3999
jloc_top_1ghz,bench_one_walker_busy_steps_per_kcycle,1000
jloc_top_1ghz,bench_one_walker_end_ns,8368
jloc_top_1ghz,bench_one_walker_index,0
jloc_top_1ghz,bench_one_walker_other_steps_per_kcycle,33
jloc_top_1ghz,bench_one_walker_rows_per_kcycle,133
jloc_top_1ghz,bench_one_walker_start_ns,4368
jloc_top_1ghz,bench_positions_per_kcycle,240
jloc_top_1ghz,bench_short_positions_per_kcycle,1001
jloc_top_1ghz,bench_text1_steps_per_kcycle,3999
jloc_top_1ghz,bench_text2_steps_per_kcycle,3999
jloc_top_1ghz,bench_text3_steps_per_kcycle,3999
jloc_top_1ghz,bench_text4_steps_per_kcycle,4000
jloc_top_1ghz,bench_text5_steps_per_kcycle,4000
jloc_top_1ghz,bench_text6_steps_per_kcycle,4000
jloc_top_1ghz,bench_walker0_steps_per_kcycle,999
jloc_top_1ghz,bench_walker1_steps_per_kcycle,999
jloc_top_1ghz,bench_walker2_steps_per_kcycle,1000
jloc_top_1ghz,bench_walker3_steps_per_kcycle,1000
jloc_top_1ghz,bench_window_cycles,12000
jloc_top_1ghz,bench_window_end_ns,44520
jloc_top_1ghz,bench_window_start_ns,32520
jloc_top_1ghz,cell_area_um2,7090.39
jloc_top_1ghz,core_area_um2,119276
jloc_top_1ghz,die_area_um2,121039
jloc_top_1ghz,excepted_endpoints,690
jloc_top_1ghz,exceptions,10
jloc_top_1ghz,hold_slack_ns,0.010675
jloc_top_1ghz,max_delays_ns,1
jloc_top_1ghz,period_ns,1
jloc_top_1ghz,power_mw,127.371
jloc_top_1ghz,setup_slack_ns,0.019677
jloc_top_1ghz,synth_cells,18174
jloc_top_1ghz,timed_endpoints,53874
jloc_top_1ghz,wire_length_um,1.04075e+06
jloc_top_eco1,bench_cycles,57410
jloc_top_eco1,bench_idle_cycles,4000
jloc_top_eco1,bench_idle_end_ns,29467.5
jloc_top_eco1,bench_idle_start_ns,24467.5
jloc_top_eco1,bench_lf_only_steps_per_kcycle,3590
jloc_top_eco1,bench_lf_steps_per_kcycle,3822
jloc_top_eco1,bench_miss_limit_broadcast_walker0_max_outstanding,5
jloc_top_eco1,bench_miss_limit_broadcast_walker1_max_outstanding,5
jloc_top_eco1,bench_miss_limit_broadcast_walker2_max_outstanding,5
jloc_top_eco1,bench_miss_limit_broadcast_walker3_max_outstanding,5
jloc_top_eco1,bench_miss_limit_changed_walker0_max_outstanding,23
jloc_top_eco1,bench_miss_limit_changed_walker1_max_outstanding,24
jloc_top_eco1,bench_miss_limit_changed_walker2_max_outstanding,1
jloc_top_eco1,bench_miss_limit_changed_walker3_max_outstanding,2
jloc_top_eco1,bench_miss_limit_core_reset_walker0_max_outstanding,2
jloc_top_eco1,bench_miss_limit_core_reset_walker1_max_outstanding,23
jloc_top_eco1,bench_miss_limit_core_reset_walker2_max_outstanding,1
jloc_top_eco1,bench_miss_limit_core_reset_walker3_max_outstanding,5
jloc_top_eco1,bench_miss_limit_ring_reset_walker0_max_outstanding,24
jloc_top_eco1,bench_miss_limit_ring_reset_walker1_max_outstanding,24
jloc_top_eco1,bench_miss_limit_ring_reset_walker2_max_outstanding,24
jloc_top_eco1,bench_miss_limit_ring_reset_walker3_max_outstanding,24
jloc_top_eco1,bench_miss_limit_walker0_max_outstanding,1
jloc_top_eco1,bench_miss_limit_walker1_max_outstanding,2
jloc_top_eco1,bench_miss_limit_walker2_max_outstanding,23
jloc_top_eco1,bench_miss_limit_walker3_max_outstanding,24
jloc_top_eco1,bench_one_walker_busy_steps_per_kcycle,999
jloc_top_eco1,bench_one_walker_end_ns,10755
jloc_top_eco1,bench_one_walker_index,0
jloc_top_eco1,bench_one_walker_other_steps_per_kcycle,33
jloc_top_eco1,bench_one_walker_rows_per_kcycle,133
jloc_top_eco1,bench_one_walker_start_ns,5755
jloc_top_eco1,bench_positions_per_kcycle,226
jloc_top_eco1,bench_short_positions_per_kcycle,1000
jloc_top_eco1,bench_walker0_steps_per_kcycle,958
jloc_top_eco1,bench_walker1_steps_per_kcycle,965
jloc_top_eco1,bench_walker2_steps_per_kcycle,940
jloc_top_eco1,bench_walker3_steps_per_kcycle,958
jloc_top_eco1,bench_window_cycles,12000
jloc_top_eco1,bench_window_end_ns,57265
jloc_top_eco1,bench_window_start_ns,42265
jloc_top_eco1,cell_area_um2,7123.47
jloc_top_eco1,core_area_um2,119276
jloc_top_eco1,die_area_um2,121039
jloc_top_eco1,excepted_endpoints,684
jloc_top_eco1,exceptions,10
jloc_top_eco1,hold_slack_ns,0.008618
jloc_top_eco1,max_delays_ns,1.25
jloc_top_eco1,period_ns,1.25
jloc_top_eco1,power_mw,100.499
jloc_top_eco1,setup_slack_ns,0.032679
jloc_top_eco1,synth_cells,17771
jloc_top_eco1,timed_endpoints,53841
jloc_top_eco1,wire_length_um,1.0369e+06
jloc_walker,bench_cycles,174112
jloc_walker,bench_idle_cycles,4000
jloc_walker,bench_idle_end_ns,31040
jloc_walker,bench_idle_start_ns,26040
jloc_walker,bench_lf_only_steps_per_kcycle,3759
jloc_walker,bench_lf_steps_per_kcycle,3997
jloc_walker,bench_main_steps_per_kcycle,4001
jloc_walker,bench_miss_limit_broadcast_walker0_max_outstanding,5
jloc_walker,bench_miss_limit_broadcast_walker1_max_outstanding,5
jloc_walker,bench_miss_limit_broadcast_walker2_max_outstanding,5
jloc_walker,bench_miss_limit_broadcast_walker3_max_outstanding,5
jloc_walker,bench_miss_limit_changed_walker0_max_outstanding,23
jloc_walker,bench_miss_limit_changed_walker1_max_outstanding,24
jloc_walker,bench_miss_limit_changed_walker2_max_outstanding,1
jloc_walker,bench_miss_limit_changed_walker3_max_outstanding,2
jloc_walker,bench_miss_limit_core_reset_walker0_max_outstanding,2
jloc_walker,bench_miss_limit_core_reset_walker1_max_outstanding,23
jloc_walker,bench_miss_limit_core_reset_walker2_max_outstanding,1
jloc_walker,bench_miss_limit_core_reset_walker3_max_outstanding,5
jloc_walker,bench_miss_limit_ring_reset_walker0_max_outstanding,24
jloc_walker,bench_miss_limit_ring_reset_walker1_max_outstanding,24
jloc_walker,bench_miss_limit_ring_reset_walker2_max_outstanding,24
jloc_walker,bench_miss_limit_ring_reset_walker3_max_outstanding,24
jloc_walker,bench_miss_limit_walker0_max_outstanding,1
jloc_walker,bench_miss_limit_walker1_max_outstanding,2
jloc_walker,bench_miss_limit_walker2_max_outstanding,23
jloc_walker,bench_miss_limit_walker3_max_outstanding,24
jloc_walker,bench_one_walker_busy_steps_per_kcycle,1000
jloc_walker,bench_one_walker_end_ns,10455
jloc_walker,bench_one_walker_index,0
jloc_walker,bench_one_walker_other_steps_per_kcycle,33
jloc_walker,bench_one_walker_rows_per_kcycle,133
jloc_walker,bench_one_walker_start_ns,5455
jloc_walker,bench_positions_per_kcycle,239
jloc_walker,bench_short_positions_per_kcycle,1000
jloc_walker,bench_text1_steps_per_kcycle,3998
jloc_walker,bench_text2_steps_per_kcycle,3997
jloc_walker,bench_text3_steps_per_kcycle,3998
jloc_walker,bench_text4_steps_per_kcycle,3998
jloc_walker,bench_text5_steps_per_kcycle,3998
jloc_walker,bench_text6_steps_per_kcycle,3998
jloc_walker,bench_walker0_steps_per_kcycle,1000
jloc_walker,bench_walker1_steps_per_kcycle,1000
jloc_walker,bench_walker2_steps_per_kcycle,1000
jloc_walker,bench_walker3_steps_per_kcycle,1000
jloc_walker,bench_window_cycles,12000
jloc_walker,bench_window_end_ns,55665
jloc_walker,bench_window_start_ns,40665
jloc_walker,cell_area_um2,4231.71
jloc_walker,core_area_um2,14580
jloc_walker,die_area_um2,15109.5
jloc_walker,excepted_endpoints,660
jloc_walker,exceptions,8
jloc_walker,hold_slack_ns,0.010115
jloc_walker,max_delays_ns,1.25
jloc_walker,period_ns,1.25
jloc_walker,power_mw,22.8248
jloc_walker,setup_slack_ns,0.102163
jloc_walker,synth_cells,20774
jloc_walker,timed_endpoints,36312
jloc_walker,wire_length_um,203948
jloc_walker_1ghz,bench_cycles,175392
jloc_walker_1ghz,bench_idle_cycles,4000
jloc_walker_1ghz,bench_idle_end_ns,28492
jloc_walker_1ghz,bench_idle_start_ns,24492
jloc_walker_1ghz,bench_lf_only_steps_per_kcycle,3757
jloc_walker_1ghz,bench_lf_steps_per_kcycle,3999
jloc_walker_1ghz,bench_main_steps_per_kcycle,3999
jloc_walker_1ghz,bench_one_walker_busy_steps_per_kcycle,1000
jloc_walker_1ghz,bench_one_walker_end_ns,8368
jloc_walker_1ghz,bench_one_walker_index,0
jloc_walker_1ghz,bench_one_walker_other_steps_per_kcycle,33
jloc_walker_1ghz,bench_one_walker_rows_per_kcycle,133
jloc_walker_1ghz,bench_one_walker_start_ns,4368
jloc_walker_1ghz,bench_positions_per_kcycle,240
jloc_walker_1ghz,bench_short_positions_per_kcycle,1001
jloc_walker_1ghz,bench_text1_steps_per_kcycle,3999
jloc_walker_1ghz,bench_text2_steps_per_kcycle,3999
jloc_walker_1ghz,bench_text3_steps_per_kcycle,3999
jloc_walker_1ghz,bench_text4_steps_per_kcycle,4000
jloc_walker_1ghz,bench_text5_steps_per_kcycle,4000
jloc_walker_1ghz,bench_text6_steps_per_kcycle,4000
jloc_walker_1ghz,bench_walker0_steps_per_kcycle,999
jloc_walker_1ghz,bench_walker1_steps_per_kcycle,999
jloc_walker_1ghz,bench_walker2_steps_per_kcycle,1000
jloc_walker_1ghz,bench_walker3_steps_per_kcycle,1000
jloc_walker_1ghz,bench_window_cycles,12000
jloc_walker_1ghz,bench_window_end_ns,44520
jloc_walker_1ghz,bench_window_start_ns,32520
jloc_walker_1ghz,cell_area_um2,4341.79
jloc_walker_1ghz,core_area_um2,14580
jloc_walker_1ghz,die_area_um2,15109.5
jloc_walker_1ghz,excepted_endpoints,660
jloc_walker_1ghz,exceptions,8
jloc_walker_1ghz,hold_slack_ns,0.010496
jloc_walker_1ghz,max_delays_ns,1
jloc_walker_1ghz,period_ns,1
jloc_walker_1ghz,power_mw,28.6814
jloc_walker_1ghz,setup_slack_ns,0.068172
jloc_walker_1ghz,synth_cells,21131
jloc_walker_1ghz,timed_endpoints,36312
jloc_walker_1ghz,wire_length_um,212271
jloc_walker_eco1,bench_cycles,57410
jloc_walker_eco1,bench_idle_cycles,4000
jloc_walker_eco1,bench_idle_end_ns,29467.5
jloc_walker_eco1,bench_idle_start_ns,24467.5
jloc_walker_eco1,bench_lf_only_steps_per_kcycle,3590
jloc_walker_eco1,bench_lf_steps_per_kcycle,3822
jloc_walker_eco1,bench_miss_limit_broadcast_walker0_max_outstanding,5
jloc_walker_eco1,bench_miss_limit_broadcast_walker1_max_outstanding,5
jloc_walker_eco1,bench_miss_limit_broadcast_walker2_max_outstanding,5
jloc_walker_eco1,bench_miss_limit_broadcast_walker3_max_outstanding,5
jloc_walker_eco1,bench_miss_limit_changed_walker0_max_outstanding,23
jloc_walker_eco1,bench_miss_limit_changed_walker1_max_outstanding,24
jloc_walker_eco1,bench_miss_limit_changed_walker2_max_outstanding,1
jloc_walker_eco1,bench_miss_limit_changed_walker3_max_outstanding,2
jloc_walker_eco1,bench_miss_limit_core_reset_walker0_max_outstanding,2
jloc_walker_eco1,bench_miss_limit_core_reset_walker1_max_outstanding,23
jloc_walker_eco1,bench_miss_limit_core_reset_walker2_max_outstanding,1
jloc_walker_eco1,bench_miss_limit_core_reset_walker3_max_outstanding,5
jloc_walker_eco1,bench_miss_limit_ring_reset_walker0_max_outstanding,24
jloc_walker_eco1,bench_miss_limit_ring_reset_walker1_max_outstanding,24
jloc_walker_eco1,bench_miss_limit_ring_reset_walker2_max_outstanding,24
jloc_walker_eco1,bench_miss_limit_ring_reset_walker3_max_outstanding,24
jloc_walker_eco1,bench_miss_limit_walker0_max_outstanding,1
jloc_walker_eco1,bench_miss_limit_walker1_max_outstanding,2
jloc_walker_eco1,bench_miss_limit_walker2_max_outstanding,23
jloc_walker_eco1,bench_miss_limit_walker3_max_outstanding,24
jloc_walker_eco1,bench_one_walker_busy_steps_per_kcycle,999
jloc_walker_eco1,bench_one_walker_end_ns,10755
jloc_walker_eco1,bench_one_walker_index,0
jloc_walker_eco1,bench_one_walker_other_steps_per_kcycle,33
jloc_walker_eco1,bench_one_walker_rows_per_kcycle,133
jloc_walker_eco1,bench_one_walker_start_ns,5755
jloc_walker_eco1,bench_positions_per_kcycle,226
jloc_walker_eco1,bench_short_positions_per_kcycle,1000
jloc_walker_eco1,bench_walker0_steps_per_kcycle,958
jloc_walker_eco1,bench_walker1_steps_per_kcycle,965
jloc_walker_eco1,bench_walker2_steps_per_kcycle,940
jloc_walker_eco1,bench_walker3_steps_per_kcycle,958
jloc_walker_eco1,bench_window_cycles,12000
jloc_walker_eco1,bench_window_end_ns,57265
jloc_walker_eco1,bench_window_start_ns,42265
jloc_walker_eco1,cell_area_um2,4187.9
jloc_walker_eco1,core_area_um2,14580
jloc_walker_eco1,die_area_um2,15109.5
jloc_walker_eco1,excepted_endpoints,654
jloc_walker_eco1,exceptions,8
jloc_walker_eco1,hold_slack_ns,0.010214
jloc_walker_eco1,max_delays_ns,1.25
jloc_walker_eco1,period_ns,1.25
jloc_walker_eco1,power_mw,22.6447
jloc_walker_eco1,setup_slack_ns,0.030127
jloc_walker_eco1,synth_cells,20187
jloc_walker_eco1,timed_endpoints,36201
jloc_walker_eco1,wire_length_um,221060
