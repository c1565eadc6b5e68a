name,figure,value
exec_unit,bench_cycles,2251
exec_unit,bench_uops_per_kcycle,4000
exec_unit,cell_area_um2,2667.27
exec_unit,core_area_um2,4395.87
exec_unit,die_area_um2,4692.72
exec_unit,excepted_endpoints,0
exec_unit,exceptions,2
exec_unit,hold_slack_ns,0.006872
exec_unit,period_ns,1.25
exec_unit,power_mw,9.82683
exec_unit,setup_slack_ns,0.038017
exec_unit,synth_cells,17549
exec_unit,timed_endpoints,9714
exec_unit,wire_length_um,213361
issue_lane,bench_cycles,2251
issue_lane,bench_uops_per_kcycle,4000
issue_lane,cell_area_um2,1756.35
issue_lane,core_area_um2,6877.09
issue_lane,die_area_um2,7243.34
issue_lane,excepted_endpoints,0
issue_lane,exceptions,2
issue_lane,hold_slack_ns,0.007969
issue_lane,period_ns,1.25
issue_lane,power_mw,55.1016
issue_lane,setup_slack_ns,0.033783
issue_lane,synth_cells,9258
issue_lane,timed_endpoints,9406
issue_lane,wire_length_um,133030
