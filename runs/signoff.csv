name,figure,value
fmc_group,bench_drain_cycles,4154
fmc_group,cell_area_um2,429679
fmc_group,core_area_um2,1.83013e+06
fmc_group,die_area_um2,1.86288e+06
fmc_group,excepted_endpoints,449
fmc_group,exceptions,17
fmc_group,hold_slack_ns,0.057941
fmc_group,max_delays_ns,8
fmc_group,period_ns,10
fmc_group,power_mw,16.486
fmc_group,setup_slack_ns,0.712375
fmc_group,synth_cells,20181
fmc_group,timed_endpoints,16467
fmc_group,wire_length_um,1.24494e+06
fmc_top,bench_drain_cycles,4268
fmc_top,bench_full_scale_drain_cycles,4748
fmc_top,cell_area_um2,408265
fmc_top,core_area_um2,9.9147e+06
fmc_top,die_area_um2,1.00038e+07
fmc_top,excepted_endpoints,60
fmc_top,exceptions,11
fmc_top,hold_slack_ns,0.030481
fmc_top,max_delays_ns,8
fmc_top,period_ns,10
fmc_top,power_mw,91.5496
fmc_top,setup_slack_ns,0.087393
fmc_top,synth_cells,17156
fmc_top,timed_endpoints,15566
fmc_top,wire_length_um,2.00279e+06
fmc_top_eco1,bench_drain_cycles,4268
fmc_top_eco1,bench_drain_cycles_keep_all,4267
fmc_top_eco1,bench_full_scale_drain_cycles,4748
fmc_top_eco1,cell_area_um2,408821
fmc_top_eco1,core_area_um2,9.9147e+06
fmc_top_eco1,die_area_um2,1.00038e+07
fmc_top_eco1,excepted_endpoints,60
fmc_top_eco1,exceptions,11
fmc_top_eco1,hold_slack_ns,0.03123
fmc_top_eco1,max_delays_ns,8
fmc_top_eco1,period_ns,10
fmc_top_eco1,power_mw,91.4263
fmc_top_eco1,setup_slack_ns,0.089045
fmc_top_eco1,synth_cells,17134
fmc_top_eco1,timed_endpoints,15576
fmc_top_eco1,wire_length_um,2.00878e+06
