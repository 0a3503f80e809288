name,figure,value
ats_checker,bench_hit_latency_cycles,7
ats_checker,bench_hit_mps,900
ats_checker,cell_area_um2,7396.29
ats_checker,core_area_um2,34778.3
ats_checker,die_area_um2,36506.5
ats_checker,excepted_endpoints,0
ats_checker,exceptions,1
ats_checker,hold_slack_ns,0.012027
ats_checker,period_ns,1.111
ats_checker,power_mw,94.5897
ats_checker,setup_slack_ns,0.023585
ats_checker,synth_cells,37618
ats_checker,timed_endpoints,52937
ats_checker,wire_length_um,547979
ats_checker_1ghz,bench_hit_latency_cycles,7
ats_checker_1ghz,bench_hit_mps,1000
ats_checker_1ghz,cell_area_um2,7401.51
ats_checker_1ghz,core_area_um2,34778.3
ats_checker_1ghz,die_area_um2,36506.5
ats_checker_1ghz,excepted_endpoints,0
ats_checker_1ghz,exceptions,1
ats_checker_1ghz,hold_slack_ns,0.010997
ats_checker_1ghz,period_ns,1
ats_checker_1ghz,power_mw,105.519
ats_checker_1ghz,setup_slack_ns,0.05168
ats_checker_1ghz,synth_cells,37522
ats_checker_1ghz,timed_endpoints,55643
ats_checker_1ghz,wire_length_um,598852
ats_checker_compact,bench_hit_latency_cycles,7
ats_checker_compact,bench_hit_mps,900
ats_checker_compact,cell_area_um2,7534.51
ats_checker_compact,core_area_um2,29647.1
ats_checker_compact,die_area_um2,31291.2
ats_checker_compact,excepted_endpoints,0
ats_checker_compact,exceptions,1
ats_checker_compact,hold_slack_ns,0.011506
ats_checker_compact,period_ns,1.111
ats_checker_compact,power_mw,95.9064
ats_checker_compact,setup_slack_ns,0.084335
ats_checker_compact,synth_cells,37447
ats_checker_compact,timed_endpoints,55643
ats_checker_compact,wire_length_um,631228
ats_checker_eco,bench_hit_latency_cycles,7
ats_checker_eco,bench_hit_mps,900
ats_checker_eco,cell_area_um2,7493.52
ats_checker_eco,core_area_um2,34778.3
ats_checker_eco,die_area_um2,36506.5
ats_checker_eco,eco_touched_pct,1.6042
ats_checker_eco,excepted_endpoints,0
ats_checker_eco,exceptions,1
ats_checker_eco,hold_slack_ns,0.008281
ats_checker_eco,period_ns,1.111
ats_checker_eco,power_mw,94.7253
ats_checker_eco,setup_slack_ns,0.02192
ats_checker_eco,synth_cells,37964
ats_checker_eco,timed_endpoints,53455
ats_checker_eco,wire_length_um,577810
