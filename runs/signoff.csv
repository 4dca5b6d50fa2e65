name,figure,value
felgueiras,bench_cycles_per_sample,4
felgueiras,cell_area_um2,11720.3
felgueiras,core_area_um2,53598.2
felgueiras,die_area_um2,54611.8
felgueiras,excepted_endpoints,926
felgueiras,exceptions,13
felgueiras,hold_slack_ns,-0.007643
felgueiras,max_delays_ns,1
felgueiras,multicycles,-1
felgueiras,period_ns,1
felgueiras,power_mw,87.063
felgueiras,setup_slack_ns,-0.010225
felgueiras,synth_cells,59640
felgueiras,timed_endpoints,75472
felgueiras,wire_length_um,440561
felgueiras4,bench_cycles_per_sample,4
felgueiras4,cell_area_um2,14591.9
felgueiras4,core_area_um2,69460
felgueiras4,die_area_um2,70613.2
felgueiras4,excepted_endpoints,1100
felgueiras4,exceptions,13
felgueiras4,hold_slack_ns,-0.007634
felgueiras4,max_delays_ns,1
felgueiras4,multicycles,-1
felgueiras4,period_ns,1
felgueiras4,power_mw,111.24
felgueiras4,setup_slack_ns,-0.009269
felgueiras4,synth_cells,74673
felgueiras4,timed_endpoints,95386
felgueiras4,wire_length_um,552143
felgueiras4_eco1,bench_cycles_per_sample,4
felgueiras4_eco1,cell_area_um2,14596
felgueiras4_eco1,core_area_um2,69460
felgueiras4_eco1,die_area_um2,70613.2
felgueiras4_eco1,excepted_endpoints,1102
felgueiras4_eco1,exceptions,13
felgueiras4_eco1,hold_slack_ns,-0.007634
felgueiras4_eco1,max_delays_ns,1
felgueiras4_eco1,multicycles,-1
felgueiras4_eco1,period_ns,1
felgueiras4_eco1,power_mw,111.245
felgueiras4_eco1,setup_slack_ns,-0.009269
felgueiras4_eco1,synth_cells,74455
felgueiras4_eco1,timed_endpoints,95402
felgueiras4_eco1,wire_length_um,553186
felgueiras_eco1,bench_cycles_per_sample,4
felgueiras_eco1,cell_area_um2,11724.4
felgueiras_eco1,core_area_um2,53598.2
felgueiras_eco1,die_area_um2,54611.8
felgueiras_eco1,excepted_endpoints,928
felgueiras_eco1,exceptions,13
felgueiras_eco1,hold_slack_ns,-0.007644
felgueiras_eco1,max_delays_ns,1
felgueiras_eco1,multicycles,-1
felgueiras_eco1,period_ns,1
felgueiras_eco1,power_mw,87.0709
felgueiras_eco1,setup_slack_ns,-0.010225
felgueiras_eco1,synth_cells,59471
felgueiras_eco1,timed_endpoints,75488
felgueiras_eco1,wire_length_um,442625
felgueiras_eco2,bench_cycles_per_sample,4
felgueiras_eco2,cell_area_um2,11725.1
felgueiras_eco2,core_area_um2,53598.2
felgueiras_eco2,die_area_um2,54611.8
felgueiras_eco2,excepted_endpoints,928
felgueiras_eco2,exceptions,13
felgueiras_eco2,hold_slack_ns,-0.007644
felgueiras_eco2,max_delays_ns,1
felgueiras_eco2,multicycles,-1
felgueiras_eco2,period_ns,1
felgueiras_eco2,power_mw,87.0795
felgueiras_eco2,setup_slack_ns,-0.010225
felgueiras_eco2,synth_cells,59567
felgueiras_eco2,timed_endpoints,75488
felgueiras_eco2,wire_length_um,442634
felgueiras4_eco2,bench_cycles_per_sample,4
felgueiras4_eco2,cell_area_um2,14596.7
felgueiras4_eco2,core_area_um2,69460
felgueiras4_eco2,die_area_um2,70613.2
felgueiras4_eco2,excepted_endpoints,1102
felgueiras4_eco2,exceptions,13
felgueiras4_eco2,hold_slack_ns,-0.007634
felgueiras4_eco2,max_delays_ns,1
felgueiras4_eco2,multicycles,-1
felgueiras4_eco2,period_ns,1
felgueiras4_eco2,power_mw,111.237
felgueiras4_eco2,setup_slack_ns,-0.009269
felgueiras4_eco2,synth_cells,74482
felgueiras4_eco2,timed_endpoints,95402
felgueiras4_eco2,wire_length_um,553186
