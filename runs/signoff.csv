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
