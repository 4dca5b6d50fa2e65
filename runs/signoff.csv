name,figure,value
felgueiras,bench_cycles_per_sample,4
felgueiras,cell_area_um2,11858.9
felgueiras,core_area_um2,52713.8
felgueiras,die_area_um2,53719
felgueiras,excepted_endpoints,926
felgueiras,exceptions,13
felgueiras,hold_slack_ns,-0.007813
felgueiras,max_delays_ns,1
felgueiras,multicycles,-1
felgueiras,period_ns,1
felgueiras,power_mw,86.7666
felgueiras,setup_slack_ns,-0.010927
felgueiras,synth_cells,59032
felgueiras,timed_endpoints,75472
felgueiras,wire_length_um,429442
