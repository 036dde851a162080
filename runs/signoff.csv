name,figure,value
fmc_group,bench_drain_cycles,4154
fmc_group,cell_area_um2,427620
fmc_group,core_area_um2,1.82848e+06
fmc_group,die_area_um2,1.86121e+06
fmc_group,excepted_endpoints,449
fmc_group,exceptions,17
fmc_group,hold_slack_ns,0.033264
fmc_group,max_delays_ns,8
fmc_group,period_ns,10
fmc_group,power_mw,16.4959
fmc_group,setup_slack_ns,0.262263
fmc_group,synth_cells,20092
fmc_group,timed_endpoints,16469
fmc_group,wire_length_um,1.23996e+06
