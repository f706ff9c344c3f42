name,figure,value
imc_lane,bench_cycles,2994
imc_lane,bench_samples_per_cycle,8
imc_lane,cell_area_um2,1945.21
imc_lane,core_area_um2,3611.17
imc_lane,die_area_um2,3911.64
imc_lane,excepted_endpoints,1770
imc_lane,exceptions,22
imc_lane,hold_slack_ns,0.006421
imc_lane,max_delays_ns,2.3
imc_lane,period_ns,1
imc_lane,power_mw,5.26038
imc_lane,setup_slack_ns,0.029606
imc_lane,synth_cells,13200
imc_lane,timed_endpoints,6596
imc_lane,wire_length_um,56539.4
imc_top,bench_cycles,2994
imc_top,bench_samples_per_cycle,8
imc_top,cell_area_um2,4773.4
imc_top,core_area_um2,93655.4
imc_top,die_area_um2,97193.8
imc_top,excepted_endpoints,412
imc_top,exceptions,17
imc_top,hold_slack_ns,0.000536
imc_top,max_delays_ns,1
imc_top,period_ns,1
imc_top,power_mw,85.6864
imc_top,setup_slack_ns,0.012839
imc_top,synth_cells,32001
imc_top,timed_endpoints,19724
imc_top,wire_length_um,582782
imc_top_eco1,bench_cycles,2994
imc_top_eco1,bench_samples_per_cycle,8
imc_top_eco1,cell_area_um2,4773.4
imc_top_eco1,core_area_um2,93655.4
imc_top_eco1,die_area_um2,97193.8
imc_top_eco1,excepted_endpoints,412
imc_top_eco1,exceptions,17
imc_top_eco1,hold_slack_ns,0.000536
imc_top_eco1,max_delays_ns,1
imc_top_eco1,period_ns,1
imc_top_eco1,power_mw,111.718
imc_top_eco1,setup_slack_ns,0.012839
imc_top_eco1,synth_cells,32136
imc_top_eco1,timed_endpoints,19726
imc_top_eco1,wire_length_um,582850
