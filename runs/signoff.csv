name,figure,value
lsu_bank,bench_load_to_use_cycles,10
lsu_bank,bench_loads_per_cycle,3
lsu_bank,bench_wakeup_lead_max_cycles,2
lsu_bank,bench_wakeup_lead_min_cycles,2
lsu_bank,bench_workload_window_end_ns,6604.4
lsu_bank,bench_workload_window_start_ns,4104.4
lsu_bank,cell_area_um2,3081.28
lsu_bank,core_area_um2,12195.3
lsu_bank,die_area_um2,12366
lsu_bank,excepted_endpoints,0
lsu_bank,exceptions,2
lsu_bank,hold_slack_ns,0.012964
lsu_bank,period_ns,1.25
lsu_bank,power_mw,39.6493
lsu_bank,setup_slack_ns,0.012766
lsu_bank,synth_cells,19662
lsu_bank,timed_endpoints,12566
lsu_bank,wire_length_um,248010
