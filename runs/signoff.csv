name,figure,value
crepe_hse,bench_iteration_cycles,8496
crepe_hse,bench_pass_cycles,4096
crepe_hse,cell_area_um2,25527.4
crepe_hse,core_area_um2,51169.3
crepe_hse,die_area_um2,52165.1
crepe_hse,excepted_endpoints,28
crepe_hse,exceptions,8
crepe_hse,hold_slack_ns,-0.028587
crepe_hse,max_delays_ns,0.941177
crepe_hse,period_ns,0.941177
crepe_hse,power_mw,46.182
crepe_hse,setup_slack_ns,-0.050912
crepe_hse,synth_cells,171360
crepe_hse,timed_endpoints,86006
crepe_hse,wire_length_um,801042
