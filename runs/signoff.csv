name,figure,value
dmc_lane,bench_cmd_ready_after_reset_cycles,4
dmc_lane,bench_idle_end_ns,45694
dmc_lane,bench_idle_start_ns,21695
dmc_lane,bench_mblocks_per_s,2.9231
dmc_lane,bench_workload_end_ns,224195
dmc_lane,bench_workload_start_ns,40485.9
dmc_lane,cell_area_um2,667391
dmc_lane,core_area_um2,1.50897e+06
dmc_lane,die_area_um2,1.53042e+06
dmc_lane,excepted_endpoints,0
dmc_lane,exceptions,4
dmc_lane,hold_slack_ns,0.016407
dmc_lane,period_ns,8.333
dmc_lane,power_mw,40.9563
dmc_lane,setup_slack_ns,0.11455
dmc_lane,synth_cells,30648
dmc_lane,timed_endpoints,20852
dmc_lane,wire_length_um,2.08562e+06
iringa_dmc,bench_cmd_ready_after_reset_cycles,4
iringa_dmc,bench_idle_end_ns,45694
iringa_dmc,bench_idle_start_ns,21695
iringa_dmc,bench_mblocks_per_s,2.9231
iringa_dmc,bench_workload_end_ns,224195
iringa_dmc,bench_workload_start_ns,40485.9
iringa_dmc,cell_area_um2,897976
iringa_dmc,core_area_um2,9.34204e+06
iringa_dmc,die_area_um2,9.53106e+06
iringa_dmc,excepted_endpoints,1996
iringa_dmc,exceptions,12
iringa_dmc,hold_slack_ns,0.049229
iringa_dmc,max_delays_ns,8.333
iringa_dmc,period_ns,8.333
iringa_dmc,power_mw,189.33
iringa_dmc,setup_slack_ns,0.213051
iringa_dmc,synth_cells,27114
iringa_dmc,timed_endpoints,39679
iringa_dmc,wire_length_um,4.69243e+06
