name,figure,value
exec_unit,bench_cycles,2251
exec_unit,bench_uops_per_kcycle,4000
exec_unit,cell_area_um2,2655.27
exec_unit,core_area_um2,4395.87
exec_unit,die_area_um2,4692.72
exec_unit,excepted_endpoints,0
exec_unit,exceptions,2
exec_unit,hold_slack_ns,0.00755
exec_unit,period_ns,1.25
exec_unit,power_mw,9.77456
exec_unit,setup_slack_ns,0.049727
exec_unit,synth_cells,17549
exec_unit,timed_endpoints,9714
exec_unit,wire_length_um,210477
exec_unit_833,bench_cycles,2251
exec_unit_833,bench_uops_per_kcycle,4000
exec_unit_833,cell_area_um2,2655.34
exec_unit_833,core_area_um2,4395.87
exec_unit_833,die_area_um2,4692.72
exec_unit_833,eco_touched_share,9.29195e-05
exec_unit_833,excepted_endpoints,0
exec_unit_833,exceptions,2
exec_unit_833,hold_slack_ns,0.00755
exec_unit_833,period_ns,1.2
exec_unit_833,power_mw,10.1811
exec_unit_833,setup_slack_ns,0.024189
exec_unit_833,synth_cells,17549
exec_unit_833,timed_endpoints,9714
exec_unit_833,wire_length_um,210480
exec_unit_833_r11,bench_cycles,2251
exec_unit_833_r11,bench_uops_per_kcycle,4000
exec_unit_833_r11,cell_area_um2,2687.12
exec_unit_833_r11,core_area_um2,4395.87
exec_unit_833_r11,die_area_um2,4692.72
exec_unit_833_r11,excepted_endpoints,0
exec_unit_833_r11,exceptions,2
exec_unit_833_r11,hold_slack_ns,0.007902
exec_unit_833_r11,period_ns,1.2
exec_unit_833_r11,power_mw,10.1822
exec_unit_833_r11,setup_slack_ns,0.024055
exec_unit_833_r11,spare_share,0.0128182
exec_unit_833_r11,synth_cells,17549
exec_unit_833_r11,timed_endpoints,9714
exec_unit_833_r11,wire_length_um,210641
exec_unit_833_r12,bench_cycles,2251
exec_unit_833_r12,bench_uops_per_kcycle,4000
exec_unit_833_r12,cell_area_um2,2687.12
exec_unit_833_r12,core_area_um2,4395.87
exec_unit_833_r12,die_area_um2,4692.72
exec_unit_833_r12,excepted_endpoints,0
exec_unit_833_r12,exceptions,2
exec_unit_833_r12,hold_slack_ns,0.007902
exec_unit_833_r12,period_ns,1.2
exec_unit_833_r12,power_mw,10.1822
exec_unit_833_r12,setup_slack_ns,0.024055
exec_unit_833_r12,synth_cells,17549
exec_unit_833_r12,timed_endpoints,9714
exec_unit_833_r12,wire_length_um,210641
exec_unit_870,bench_cycles,2251
exec_unit_870,bench_uops_per_kcycle,4000
exec_unit_870,cell_area_um2,2687.43
exec_unit_870,core_area_um2,4395.87
exec_unit_870,die_area_um2,4692.72
exec_unit_870,eco_touched_share,0.00860609
exec_unit_870,excepted_endpoints,0
exec_unit_870,exceptions,2
exec_unit_870,hold_slack_ns,0.007911
exec_unit_870,period_ns,1.15
exec_unit_870,power_mw,10.6379
exec_unit_870,setup_slack_ns,0.009067
exec_unit_870,synth_cells,17549
exec_unit_870,timed_endpoints,9714
exec_unit_870,wire_length_um,210802
exec_unit_r11,bench_cycles,2251
exec_unit_r11,bench_uops_per_kcycle,4000
exec_unit_r11,cell_area_um2,2687.05
exec_unit_r11,core_area_um2,4395.87
exec_unit_r11,die_area_um2,4692.72
exec_unit_r11,excepted_endpoints,0
exec_unit_r11,exceptions,2
exec_unit_r11,hold_slack_ns,0.007902
exec_unit_r11,period_ns,1.25
exec_unit_r11,power_mw,9.77565
exec_unit_r11,setup_slack_ns,0.05013
exec_unit_r11,spare_share,0.0128188
exec_unit_r11,synth_cells,17549
exec_unit_r11,timed_endpoints,9714
exec_unit_r11,wire_length_um,210639
exec_unit_r12,bench_cycles,2251
exec_unit_r12,bench_uops_per_kcycle,4000
exec_unit_r12,cell_area_um2,2687.05
exec_unit_r12,core_area_um2,4395.87
exec_unit_r12,die_area_um2,4692.72
exec_unit_r12,excepted_endpoints,0
exec_unit_r12,exceptions,2
exec_unit_r12,hold_slack_ns,0.007902
exec_unit_r12,period_ns,1.25
exec_unit_r12,power_mw,9.77565
exec_unit_r12,setup_slack_ns,0.05013
exec_unit_r12,synth_cells,17549
exec_unit_r12,timed_endpoints,9714
exec_unit_r12,wire_length_um,210639
issue_lane,bench_cycles,2251
issue_lane,bench_uops_per_kcycle,4000
issue_lane,cell_area_um2,1742
issue_lane,core_area_um2,6877.09
issue_lane,die_area_um2,7243.34
issue_lane,excepted_endpoints,0
issue_lane,exceptions,2
issue_lane,hold_slack_ns,0.007962
issue_lane,period_ns,1.25
issue_lane,power_mw,55.1094
issue_lane,setup_slack_ns,0.027451
issue_lane,synth_cells,9258
issue_lane,timed_endpoints,9406
issue_lane,wire_length_um,132007
issue_lane_833,bench_cycles,2251
issue_lane_833,bench_uops_per_kcycle,4000
issue_lane_833,cell_area_um2,1742.81
issue_lane_833,core_area_um2,6877.09
issue_lane_833,die_area_um2,7243.34
issue_lane_833,eco_touched_share,0.00102678
issue_lane_833,excepted_endpoints,0
issue_lane_833,exceptions,2
issue_lane_833,hold_slack_ns,0.008198
issue_lane_833,period_ns,1.2
issue_lane_833,power_mw,56.9373
issue_lane_833,setup_slack_ns,0.013429
issue_lane_833,synth_cells,9258
issue_lane_833,timed_endpoints,9406
issue_lane_833,wire_length_um,132022
issue_lane_833_r11,bench_cycles,2251
issue_lane_833_r11,bench_uops_per_kcycle,4000
issue_lane_833_r11,cell_area_um2,1766.64
issue_lane_833_r11,core_area_um2,6877.09
issue_lane_833_r11,die_area_um2,7243.34
issue_lane_833_r11,excepted_endpoints,0
issue_lane_833_r11,exceptions,2
issue_lane_833_r11,hold_slack_ns,0.008198
issue_lane_833_r11,period_ns,1.2
issue_lane_833_r11,power_mw,56.9377
issue_lane_833_r11,setup_slack_ns,0.013427
issue_lane_833_r11,spare_share,0.0162778
issue_lane_833_r11,synth_cells,9258
issue_lane_833_r11,timed_endpoints,9406
issue_lane_833_r11,wire_length_um,132133
issue_lane_833_r12,bench_cycles,2251
issue_lane_833_r12,bench_uops_per_kcycle,4000
issue_lane_833_r12,cell_area_um2,1766.64
issue_lane_833_r12,core_area_um2,6877.09
issue_lane_833_r12,die_area_um2,7243.34
issue_lane_833_r12,excepted_endpoints,0
issue_lane_833_r12,exceptions,2
issue_lane_833_r12,hold_slack_ns,0.008198
issue_lane_833_r12,period_ns,1.2
issue_lane_833_r12,power_mw,56.9377
issue_lane_833_r12,setup_slack_ns,0.013427
issue_lane_833_r12,synth_cells,9258
issue_lane_833_r12,timed_endpoints,9406
issue_lane_833_r12,wire_length_um,132133
issue_lane_870,bench_cycles,2251
issue_lane_870,bench_uops_per_kcycle,4000
issue_lane_870,cell_area_um2,1766.13
issue_lane_870,core_area_um2,6877.09
issue_lane_870,die_area_um2,7243.34
issue_lane_870,eco_touched_share,0.0259589
issue_lane_870,excepted_endpoints,0
issue_lane_870,exceptions,2
issue_lane_870,hold_slack_ns,0.008159
issue_lane_870,period_ns,1.15
issue_lane_870,power_mw,58.9317
issue_lane_870,setup_slack_ns,0.00067
issue_lane_870,synth_cells,9258
issue_lane_870,timed_endpoints,9406
issue_lane_870,wire_length_um,132315
issue_lane_r11,bench_cycles,2251
issue_lane_r11,bench_uops_per_kcycle,4000
issue_lane_r11,cell_area_um2,1765.84
issue_lane_r11,core_area_um2,6877.09
issue_lane_r11,die_area_um2,7243.34
issue_lane_r11,excepted_endpoints,0
issue_lane_r11,exceptions,2
issue_lane_r11,hold_slack_ns,0.007962
issue_lane_r11,period_ns,1.25
issue_lane_r11,power_mw,55.1097
issue_lane_r11,setup_slack_ns,0.027448
issue_lane_r11,spare_share,0.0162917
issue_lane_r11,synth_cells,9258
issue_lane_r11,timed_endpoints,9406
issue_lane_r11,wire_length_um,132118
issue_lane_r12,bench_cycles,2251
issue_lane_r12,bench_uops_per_kcycle,4000
issue_lane_r12,cell_area_um2,1765.84
issue_lane_r12,core_area_um2,6877.09
issue_lane_r12,die_area_um2,7243.34
issue_lane_r12,excepted_endpoints,0
issue_lane_r12,exceptions,2
issue_lane_r12,hold_slack_ns,0.007962
issue_lane_r12,period_ns,1.25
issue_lane_r12,power_mw,55.1097
issue_lane_r12,setup_slack_ns,0.027448
issue_lane_r12,synth_cells,9258
issue_lane_r12,timed_endpoints,9406
issue_lane_r12,wire_length_um,132118
issue_slice,bench_cycles,2251
issue_slice,bench_uops_per_kcycle,4000
issue_slice,cell_area_um2,2583.4
issue_slice,core_area_um2,46590.4
issue_slice,die_area_um2,47575.4
issue_slice,excepted_endpoints,8
issue_slice,exceptions,6
issue_slice,hold_slack_ns,0.012061
issue_slice,max_delays_ns,13.75
issue_slice,period_ns,1.25
issue_slice,power_mw,237.701
issue_slice,setup_slack_ns,0.089339
issue_slice,synth_cells,10692
issue_slice,timed_endpoints,15030
issue_slice,wire_length_um,162350
issue_slice_833,bench_cycles,2251
issue_slice_833,bench_uops_per_kcycle,4000
issue_slice_833,cell_area_um2,2586.78
issue_slice_833,core_area_um2,46590.4
issue_slice_833,die_area_um2,47575.4
issue_slice_833,eco_touched_share,0.00259283
issue_slice_833,excepted_endpoints,8
issue_slice_833,exceptions,6
issue_slice_833,hold_slack_ns,0.012061
issue_slice_833,max_delays_ns,13.6
issue_slice_833,period_ns,1.2
issue_slice_833,power_mw,245.735
issue_slice_833,setup_slack_ns,0.038932
issue_slice_833,synth_cells,10692
issue_slice_833,timed_endpoints,15030
issue_slice_833,wire_length_um,162453
issue_slice_833_r11,bench_cycles,2251
issue_slice_833_r11,bench_uops_per_kcycle,4000
issue_slice_833_r11,cell_area_um2,2646.27
issue_slice_833_r11,core_area_um2,46590.4
issue_slice_833_r11,die_area_um2,47575.4
issue_slice_833_r11,eco_touched_share,0.0448715
issue_slice_833_r11,excepted_endpoints,8
issue_slice_833_r11,exceptions,6
issue_slice_833_r11,hold_slack_ns,0.012067
issue_slice_833_r11,max_delays_ns,13.6
issue_slice_833_r11,period_ns,1.2
issue_slice_833_r11,power_mw,245.795
issue_slice_833_r11,setup_slack_ns,0.038887
issue_slice_833_r11,synth_cells,10698
issue_slice_833_r11,timed_endpoints,15030
issue_slice_833_r11,wire_length_um,172683
issue_slice_833_r12,bench_cycles,2251
issue_slice_833_r12,bench_uops_per_kcycle,4000
issue_slice_833_r12,cell_area_um2,2646.27
issue_slice_833_r12,cells_changed,0
issue_slice_833_r12,core_area_um2,46590.4
issue_slice_833_r12,die_area_um2,47575.4
issue_slice_833_r12,excepted_endpoints,8
issue_slice_833_r12,exceptions,6
issue_slice_833_r12,hold_slack_ns,0.012067
issue_slice_833_r12,max_delays_ns,13.6
issue_slice_833_r12,period_ns,1.2
issue_slice_833_r12,power_mw,245.795
issue_slice_833_r12,setup_slack_ns,0.038887
issue_slice_833_r12,spare_ties_connected,2
issue_slice_833_r12,synth_cells,10752
issue_slice_833_r12,timed_endpoints,15030
issue_slice_833_r12,wire_length_um,172686
issue_slice_870,bench_cycles,2251
issue_slice_870,bench_uops_per_kcycle,4000
issue_slice_870,cell_area_um2,2646.27
issue_slice_870,core_area_um2,46590.4
issue_slice_870,die_area_um2,47575.4
issue_slice_870,eco_touched_share,4.73328e-05
issue_slice_870,excepted_endpoints,8
issue_slice_870,exceptions,6
issue_slice_870,hold_slack_ns,0.012067
issue_slice_870,max_delays_ns,13.45
issue_slice_870,period_ns,1.15
issue_slice_870,power_mw,254.562
issue_slice_870,setup_slack_ns,0.015964
issue_slice_870,synth_cells,10731
issue_slice_870,timed_endpoints,15030
issue_slice_870,wire_length_um,172685
issue_slice_r11,bench_cycles,2251
issue_slice_r11,bench_uops_per_kcycle,4000
issue_slice_r11,cell_area_um2,2643.19
issue_slice_r11,core_area_um2,46590.4
issue_slice_r11,die_area_um2,47575.4
issue_slice_r11,eco_touched_share,0.0448618
issue_slice_r11,excepted_endpoints,8
issue_slice_r11,exceptions,6
issue_slice_r11,hold_slack_ns,0.012077
issue_slice_r11,max_delays_ns,13.75
issue_slice_r11,period_ns,1.25
issue_slice_r11,power_mw,237.758
issue_slice_r11,setup_slack_ns,0.089297
issue_slice_r11,synth_cells,10698
issue_slice_r11,timed_endpoints,15030
issue_slice_r11,wire_length_um,173314
issue_slice_r12,bench_cycles,2251
issue_slice_r12,bench_uops_per_kcycle,4000
issue_slice_r12,cell_area_um2,2643.19
issue_slice_r12,cells_changed,0
issue_slice_r12,core_area_um2,46590.4
issue_slice_r12,die_area_um2,47575.4
issue_slice_r12,excepted_endpoints,8
issue_slice_r12,exceptions,6
issue_slice_r12,hold_slack_ns,0.012077
issue_slice_r12,max_delays_ns,13.75
issue_slice_r12,period_ns,1.25
issue_slice_r12,power_mw,237.759
issue_slice_r12,setup_slack_ns,0.089297
issue_slice_r12,spare_ties_connected,2
issue_slice_r12,synth_cells,10717
issue_slice_r12,timed_endpoints,15030
issue_slice_r12,wire_length_um,173318
