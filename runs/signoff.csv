name,figure,value
crepe_hse,bench_iteration_cycles,8496
crepe_hse,bench_pass_cycles,4096
crepe_hse,cell_area_um2,23968
crepe_hse,core_area_um2,50295.6
crepe_hse,die_area_um2,51282.8
crepe_hse,excepted_endpoints,28
crepe_hse,exceptions,8
crepe_hse,hold_slack_ns,0.001264
crepe_hse,max_delays_ns,0.941177
crepe_hse,period_ns,0.941177
crepe_hse,power_mw,41.9327
crepe_hse,setup_slack_ns,0.010056
crepe_hse,synth_cells,166727
crepe_hse,timed_endpoints,86308
crepe_hse,wire_length_um,776054
crepe_hse_eco,bench_iteration_cycles,8496
crepe_hse_eco,bench_pass_cycles,4096
crepe_hse_eco,cell_area_um2,23970.1
crepe_hse_eco,core_area_um2,50295.6
crepe_hse_eco,die_area_um2,51282.8
crepe_hse_eco,excepted_endpoints,28
crepe_hse_eco,exceptions,8
crepe_hse_eco,hold_slack_ns,0.001264
crepe_hse_eco,max_delays_ns,0.941177
crepe_hse_eco,period_ns,0.941177
crepe_hse_eco,power_mw,41.9328
crepe_hse_eco,setup_slack_ns,0.010051
crepe_hse_eco,synth_cells,166774
crepe_hse_eco,timed_endpoints,86308
crepe_hse_eco,wire_length_um,776707
