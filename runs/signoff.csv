name,figure,value
tralee_ics,bench_bin_interval_cycles,24
tralee_ics,bench_latency_cycles,15
tralee_ics,bench_muted_end_ns,149300
tralee_ics,bench_muted_start_ns,114586
tralee_ics,bench_sustained_end_ns,91084
tralee_ics,bench_sustained_start_ns,56659
tralee_ics,cell_area_um2,1.00935e+06
tralee_ics,core_area_um2,3.04765e+06
tralee_ics,die_area_um2,3.12333e+06
tralee_ics,excepted_endpoints,2962
tralee_ics,exceptions,22
tralee_ics,hold_slack_ns,0.11753
tralee_ics,max_delays_ns,58.68
tralee_ics,period_ns,8.68
tralee_ics,power_mw,79.5955
tralee_ics,setup_slack_ns,0.082052
tralee_ics,synth_cells,84829
tralee_ics,timed_endpoints,31488
tralee_ics,wire_length_um,3.79423e+06
