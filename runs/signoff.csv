name,figure,value
jackdaw_prc,bench_cycles_per_page,588
jackdaw_prc,bench_idle_cycles,32000
jackdaw_prc,bench_idle_end_ns,35715
jackdaw_prc,bench_idle_start_ns,131
jackdaw_prc,bench_workload_cycles,32000
jackdaw_prc,bench_workload_end_ns,35715
jackdaw_prc,bench_workload_start_ns,131
jackdaw_prc,cell_area_um2,10698.4
jackdaw_prc,core_area_um2,26013.1
jackdaw_prc,die_area_um2,27464.1
jackdaw_prc,excepted_endpoints,612
jackdaw_prc,exceptions,10
jackdaw_prc,hold_slack_ns,0.006033
jackdaw_prc,max_delays_ns,1.111
jackdaw_prc,period_ns,1.111
jackdaw_prc,power_mw,86.2578
jackdaw_prc,setup_slack_ns,0.014095
jackdaw_prc,synth_cells,71095
jackdaw_prc,timed_endpoints,53048
jackdaw_prc,wire_length_um,518462
jackdaw_prc_narrow,bench_cycles_per_page,588
jackdaw_prc_narrow,bench_idle_cycles,32000
jackdaw_prc_narrow,bench_idle_end_ns,35715
jackdaw_prc_narrow,bench_idle_start_ns,131
jackdaw_prc_narrow,bench_workload_cycles,32000
jackdaw_prc_narrow,bench_workload_end_ns,35715
jackdaw_prc_narrow,bench_workload_start_ns,131
jackdaw_prc_narrow,cell_area_um2,10680.5
jackdaw_prc_narrow,core_area_um2,24017.3
jackdaw_prc_narrow,die_area_um2,25400.7
jackdaw_prc_narrow,excepted_endpoints,612
jackdaw_prc_narrow,exceptions,10
jackdaw_prc_narrow,hold_slack_ns,0.00227
jackdaw_prc_narrow,max_delays_ns,1.111
jackdaw_prc_narrow,period_ns,1.111
jackdaw_prc_narrow,power_mw,86.4156
jackdaw_prc_narrow,setup_slack_ns,0.006793
jackdaw_prc_narrow,synth_cells,71095
jackdaw_prc_narrow,timed_endpoints,53048
jackdaw_prc_narrow,wire_length_um,570087
