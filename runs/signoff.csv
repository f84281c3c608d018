name,figure,value
lsu_bank,bench_load_to_use_cycles,10
lsu_bank,bench_loads_per_cycle,3
lsu_bank,bench_wakeup_lead_max_cycles,2
lsu_bank,bench_wakeup_lead_min_cycles,2
lsu_bank,bench_workload_window_end_ns,6654.4
lsu_bank,bench_workload_window_start_ns,4154.4
lsu_bank,cell_area_um2,3079.6
lsu_bank,core_area_um2,12191.5
lsu_bank,die_area_um2,12361.3
lsu_bank,excepted_endpoints,0
lsu_bank,exceptions,2
lsu_bank,hold_slack_ns,0.009507
lsu_bank,period_ns,1.25
lsu_bank,power_mw,39.6003
lsu_bank,setup_slack_ns,0.013041
lsu_bank,synth_cells,19662
lsu_bank,timed_endpoints,12566
lsu_bank,wire_length_um,243091
lsu_cluster,bench_load_to_use_cycles,10
lsu_cluster,bench_loads_per_cycle,3
lsu_cluster,bench_wakeup_lead_max_cycles,2
lsu_cluster,bench_wakeup_lead_min_cycles,2
lsu_cluster,bench_workload_window_end_ns,6604.4
lsu_cluster,bench_workload_window_start_ns,4104.4
lsu_cluster,cell_area_um2,5538.43
lsu_cluster,core_area_um2,154955
lsu_cluster,die_area_um2,155710
lsu_cluster,excepted_endpoints,1752
lsu_cluster,exceptions,14
lsu_cluster,hold_slack_ns,0.009405
lsu_cluster,max_delays_ns,1.25
lsu_cluster,period_ns,1.25
lsu_cluster,power_mw,333.575
lsu_cluster,setup_slack_ns,0.020057
lsu_cluster,synth_cells,23931
lsu_cluster,timed_endpoints,22678
lsu_cluster,wire_length_um,974737
