name,figure,value
ats_checker,bench_hit_latency_cycles,7
ats_checker,bench_hit_mps,900
ats_checker,cell_area_um2,7418.36
ats_checker,core_area_um2,34778.3
ats_checker,die_area_um2,36506.5
ats_checker,excepted_endpoints,0
ats_checker,exceptions,1
ats_checker,hold_slack_ns,0.011969
ats_checker,period_ns,1.111
ats_checker,power_mw,94.5817
ats_checker,setup_slack_ns,0.030598
ats_checker,synth_cells,37722
ats_checker,timed_endpoints,52912
ats_checker,wire_length_um,550067
ats_checker_1ghz,bench_hit_latency_cycles,7
ats_checker_1ghz,bench_hit_mps,1000
ats_checker_1ghz,cell_area_um2,7465.76
ats_checker_1ghz,core_area_um2,34778.3
ats_checker_1ghz,die_area_um2,36506.5
ats_checker_1ghz,excepted_endpoints,0
ats_checker_1ghz,exceptions,1
ats_checker_1ghz,hold_slack_ns,0.011569
ats_checker_1ghz,period_ns,1
ats_checker_1ghz,power_mw,105.912
ats_checker_1ghz,setup_slack_ns,0.042432
ats_checker_1ghz,synth_cells,37361
ats_checker_1ghz,timed_endpoints,55618
ats_checker_1ghz,wire_length_um,602309
ats_checker_compact,bench_hit_latency_cycles,7
ats_checker_compact,bench_hit_mps,900
ats_checker_compact,cell_area_um2,7515.42
ats_checker_compact,core_area_um2,29647.1
ats_checker_compact,die_area_um2,31291.2
ats_checker_compact,excepted_endpoints,0
ats_checker_compact,exceptions,1
ats_checker_compact,hold_slack_ns,0.011613
ats_checker_compact,period_ns,1.111
ats_checker_compact,power_mw,95.7829
ats_checker_compact,setup_slack_ns,0.080504
ats_checker_compact,synth_cells,37335
ats_checker_compact,timed_endpoints,55618
ats_checker_compact,wire_length_um,636967
ats_checker_eco,bench_hit_latency_cycles,7
ats_checker_eco,bench_hit_mps,900
ats_checker_eco,cell_area_um2,7510.7
ats_checker_eco,core_area_um2,34778.3
ats_checker_eco,die_area_um2,36506.5
ats_checker_eco,eco_touched_pct,1.50642
ats_checker_eco,excepted_endpoints,0
ats_checker_eco,exceptions,1
ats_checker_eco,hold_slack_ns,0.005095
ats_checker_eco,period_ns,1.111
ats_checker_eco,power_mw,94.6998
ats_checker_eco,setup_slack_ns,0.005317
ats_checker_eco,synth_cells,37742
ats_checker_eco,timed_endpoints,53430
ats_checker_eco,wire_length_um,574614
