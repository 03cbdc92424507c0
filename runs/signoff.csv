name,figure,value
tralee_ics,bench_bin_interval_cycles,24
tralee_ics,bench_latency_cycles,15
tralee_ics,bench_muted_end_ns,149300
tralee_ics,bench_muted_start_ns,114586
tralee_ics,bench_sustained_end_ns,91084
tralee_ics,bench_sustained_start_ns,56659
tralee_ics,cell_area_um2,1.0373e+06
tralee_ics,core_area_um2,3.04765e+06
tralee_ics,die_area_um2,3.12333e+06
tralee_ics,excepted_endpoints,3012
tralee_ics,exceptions,22
tralee_ics,hold_slack_ns,0.130234
tralee_ics,max_delays_ns,58.68
tralee_ics,period_ns,8.68
tralee_ics,power_mw,79.536
tralee_ics,setup_slack_ns,0.054836
tralee_ics,synth_cells,85916
tralee_ics,timed_endpoints,31748
tralee_ics,wire_length_um,3.71245e+06
tralee_ics_eco1,bench_bin_interval_cycles,24
tralee_ics_eco1,bench_latency_cycles,15
tralee_ics_eco1,bench_muted_end_ns,149300
tralee_ics_eco1,bench_muted_start_ns,114586
tralee_ics_eco1,bench_sustained_end_ns,91084
tralee_ics_eco1,bench_sustained_start_ns,56659
tralee_ics_eco1,cell_area_um2,1.01389e+06
tralee_ics_eco1,core_area_um2,3.04765e+06
tralee_ics_eco1,die_area_um2,3.12333e+06
tralee_ics_eco1,excepted_endpoints,2998
tralee_ics_eco1,exceptions,22
tralee_ics_eco1,hold_slack_ns,0.130387
tralee_ics_eco1,max_delays_ns,58.68
tralee_ics_eco1,period_ns,8.68
tralee_ics_eco1,power_mw,79.7083
tralee_ics_eco1,setup_slack_ns,0.092331
tralee_ics_eco1,synth_cells,83503
tralee_ics_eco1,timed_endpoints,31576
tralee_ics_eco1,wire_length_um,3.82384e+06
