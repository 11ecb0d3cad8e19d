name,figure,value
nefyn_lsr,bench_cycles,141771
nefyn_lsr,bench_cycles_per_sample,2
nefyn_lsr,cell_area_um2,593512
nefyn_lsr,core_area_um2,8.59304e+06
nefyn_lsr,die_area_um2,1.33663e+07
nefyn_lsr,excepted_endpoints,896
nefyn_lsr,exceptions,23
nefyn_lsr,hold_slack_ns,0.049869
nefyn_lsr,max_delays_ns,11.765
nefyn_lsr,multicycles,1
nefyn_lsr,period_ns,11.765
nefyn_lsr,power_mw,68.5559
nefyn_lsr,setup_slack_ns,1.15316
nefyn_lsr,synth_cells,32612
nefyn_lsr,timed_endpoints,20257
nefyn_lsr,wire_length_um,2.69393e+06
nefyn_lsr_eco1,bench_cycles,141771
nefyn_lsr_eco1,bench_cycles_per_sample,2
nefyn_lsr_eco1,cell_area_um2,593713
nefyn_lsr_eco1,core_area_um2,8.59304e+06
nefyn_lsr_eco1,die_area_um2,1.33663e+07
nefyn_lsr_eco1,excepted_endpoints,900
nefyn_lsr_eco1,exceptions,23
nefyn_lsr_eco1,hold_slack_ns,0.051509
nefyn_lsr_eco1,max_delays_ns,11.765
nefyn_lsr_eco1,multicycles,1
nefyn_lsr_eco1,period_ns,11.765
nefyn_lsr_eco1,power_mw,68.5632
nefyn_lsr_eco1,setup_slack_ns,1.1534
nefyn_lsr_eco1,synth_cells,32528
nefyn_lsr_eco1,timed_endpoints,20269
nefyn_lsr_eco1,wire_length_um,2.70001e+06
nefyn_lsr_eco2,bench_cycles,141771
nefyn_lsr_eco2,bench_cycles_per_sample,2
nefyn_lsr_eco2,cell_area_um2,602854
nefyn_lsr_eco2,core_area_um2,8.59304e+06
nefyn_lsr_eco2,die_area_um2,1.33663e+07
nefyn_lsr_eco2,excepted_endpoints,900
nefyn_lsr_eco2,exceptions,23
nefyn_lsr_eco2,hold_slack_ns,0.030076
nefyn_lsr_eco2,max_delays_ns,11.765
nefyn_lsr_eco2,multicycles,1
nefyn_lsr_eco2,period_ns,11.765
nefyn_lsr_eco2,power_mw,68.7252
nefyn_lsr_eco2,setup_slack_ns,1.14523
nefyn_lsr_eco2,synth_cells,32572
nefyn_lsr_eco2,timed_endpoints,20269
nefyn_lsr_eco2,wire_length_um,2.71811e+06
nefyn_lsr_eco3,bench_cycles,141771
nefyn_lsr_eco3,bench_cycles_per_sample,2
nefyn_lsr_eco3,cell_area_um2,603693
nefyn_lsr_eco3,core_area_um2,8.59304e+06
nefyn_lsr_eco3,die_area_um2,1.33663e+07
nefyn_lsr_eco3,excepted_endpoints,904
nefyn_lsr_eco3,exceptions,23
nefyn_lsr_eco3,hold_slack_ns,0.025791
nefyn_lsr_eco3,max_delays_ns,11.765
nefyn_lsr_eco3,multicycles,1
nefyn_lsr_eco3,period_ns,11.765
nefyn_lsr_eco3,power_mw,68.786
nefyn_lsr_eco3,setup_slack_ns,0.723107
nefyn_lsr_eco3,synth_cells,32454
nefyn_lsr_eco3,timed_endpoints,20289
nefyn_lsr_eco3,wire_length_um,2.77117e+06
