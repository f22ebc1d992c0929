name,figure,value
melrose_pxe,bench_estimate_cycles,236314
melrose_pxe,cell_area_um2,7242
melrose_pxe,core_area_um2,19598.1
melrose_pxe,die_area_um2,20208.2
melrose_pxe,excepted_endpoints,1432
melrose_pxe,exceptions,24
melrose_pxe,hold_slack_ns,0.006036
melrose_pxe,max_delays_ns,18.941
melrose_pxe,period_ns,0.941
melrose_pxe,power_mw,64.7529
melrose_pxe,setup_slack_ns,0.06398
melrose_pxe,synth_cells,42294
melrose_pxe,timed_endpoints,47836
melrose_pxe,wire_length_um,346190
melrose_pxe_1200mhz,bench_estimate_cycles,236314
melrose_pxe_1200mhz,cell_area_um2,7311.58
melrose_pxe_1200mhz,core_area_um2,19598.1
melrose_pxe_1200mhz,die_area_um2,20208.2
melrose_pxe_1200mhz,excepted_endpoints,1432
melrose_pxe_1200mhz,exceptions,24
melrose_pxe_1200mhz,hold_slack_ns,0.0064
melrose_pxe_1200mhz,max_delays_ns,18.833
melrose_pxe_1200mhz,period_ns,0.833
melrose_pxe_1200mhz,power_mw,73.1837
melrose_pxe_1200mhz,setup_slack_ns,0.027077
melrose_pxe_1200mhz,synth_cells,42586
melrose_pxe_1200mhz,timed_endpoints,47836
melrose_pxe_1200mhz,wire_length_um,386359
melrose_pxe_1200mhz_eco1,bench_estimate_cycles,236314
melrose_pxe_1200mhz_eco1,cell_area_um2,7387.07
melrose_pxe_1200mhz_eco1,core_area_um2,19598.1
melrose_pxe_1200mhz_eco1,die_area_um2,20208.2
melrose_pxe_1200mhz_eco1,excepted_endpoints,1470
melrose_pxe_1200mhz_eco1,exceptions,24
melrose_pxe_1200mhz_eco1,hold_slack_ns,0.002769
melrose_pxe_1200mhz_eco1,max_delays_ns,18.833
melrose_pxe_1200mhz_eco1,period_ns,0.833
melrose_pxe_1200mhz_eco1,power_mw,73.2829
melrose_pxe_1200mhz_eco1,setup_slack_ns,0.025657
melrose_pxe_1200mhz_eco1,synth_cells,42818
melrose_pxe_1200mhz_eco1,timed_endpoints,48204
melrose_pxe_1200mhz_eco1,wire_length_um,395835
melrose_pxe_3lane,bench_estimate_cycles,312224
melrose_pxe_3lane,cell_area_um2,6783.71
melrose_pxe_3lane,core_area_um2,18813.2
melrose_pxe_3lane,die_area_um2,19411.1
melrose_pxe_3lane,excepted_endpoints,1442
melrose_pxe_3lane,exceptions,24
melrose_pxe_3lane,hold_slack_ns,0.007125
melrose_pxe_3lane,max_delays_ns,18.941
melrose_pxe_3lane,period_ns,0.941
melrose_pxe_3lane,power_mw,62.3125
melrose_pxe_3lane,setup_slack_ns,0.034407
melrose_pxe_3lane,synth_cells,37199
melrose_pxe_3lane,timed_endpoints,46495
melrose_pxe_3lane,wire_length_um,352774
melrose_pxe_3lane_eco2,bench_estimate_cycles,312224
melrose_pxe_3lane_eco2,cell_area_um2,6783.71
melrose_pxe_3lane_eco2,core_area_um2,18813.2
melrose_pxe_3lane_eco2,die_area_um2,19411.1
melrose_pxe_3lane_eco2,excepted_endpoints,1442
melrose_pxe_3lane_eco2,exceptions,24
melrose_pxe_3lane_eco2,hold_slack_ns,0.007128
melrose_pxe_3lane_eco2,max_delays_ns,18.941
melrose_pxe_3lane_eco2,period_ns,0.941
melrose_pxe_3lane_eco2,power_mw,62.3128
melrose_pxe_3lane_eco2,setup_slack_ns,0.034517
melrose_pxe_3lane_eco2,synth_cells,37178
melrose_pxe_3lane_eco2,timed_endpoints,46495
melrose_pxe_3lane_eco2,wire_length_um,353156
melrose_pxe_eco1,bench_estimate_cycles,236314
melrose_pxe_eco1,cell_area_um2,7307.89
melrose_pxe_eco1,core_area_um2,19598.1
melrose_pxe_eco1,die_area_um2,20208.2
melrose_pxe_eco1,excepted_endpoints,1470
melrose_pxe_eco1,exceptions,24
melrose_pxe_eco1,hold_slack_ns,0.003229
melrose_pxe_eco1,max_delays_ns,18.941
melrose_pxe_eco1,period_ns,0.941
melrose_pxe_eco1,power_mw,64.8329
melrose_pxe_eco1,setup_slack_ns,0.064016
melrose_pxe_eco1,synth_cells,42671
melrose_pxe_eco1,timed_endpoints,48204
melrose_pxe_eco1,wire_length_um,354563
melrose_pxe_lp,bench_estimate_cycles,236314
melrose_pxe_lp,cell_area_um2,7285.35
melrose_pxe_lp,core_area_um2,19598.1
melrose_pxe_lp,die_area_um2,20208.2
melrose_pxe_lp,excepted_endpoints,1468
melrose_pxe_lp,exceptions,24
melrose_pxe_lp,hold_slack_ns,0.008268
melrose_pxe_lp,max_delays_ns,18.941
melrose_pxe_lp,period_ns,0.941
melrose_pxe_lp,power_mw,40.8263
melrose_pxe_lp,setup_slack_ns,0.042202
melrose_pxe_lp,standard_cell_power_mw,12.4715
melrose_pxe_lp,synth_cells,42537
melrose_pxe_lp,timed_endpoints,48247
melrose_pxe_lp,wire_length_um,353176
