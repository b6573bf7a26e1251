name,figure,value
pimd,bench_cycles,432791
pimd,bench_refresh_cycles,388886
pimd,bench_residual_latency,6
pimd,bench_sweep_cycles,32768
pimd,cell_area_um2,1.1008e+06
pimd,core_area_um2,2.20373e+06
pimd,die_area_um2,2.27047e+06
pimd,excepted_endpoints,8
pimd,exceptions,5
pimd,hold_slack_ns,0.053452
pimd,max_delays_ns,3.5
pimd,period_ns,7.14
pimd,power_mw,47.8384
pimd,setup_slack_ns,0.541704
pimd,synth_cells,58261
pimd,timed_endpoints,55173
pimd,wire_length_um,3.14741e+06
pimd_150,bench_cycles,432791
pimd_150,bench_refresh_cycles,388886
pimd_150,bench_residual_latency,6
pimd_150,bench_sweep_cycles,32768
pimd_150,cell_area_um2,1.1008e+06
pimd_150,core_area_um2,2.20373e+06
pimd_150,die_area_um2,2.27047e+06
pimd_150,excepted_endpoints,8
pimd_150,exceptions,5
pimd_150,hold_slack_ns,0.053452
pimd_150,max_delays_ns,3.5
pimd_150,period_ns,6.66
pimd_150,power_mw,51.2851
pimd_150,setup_slack_ns,0.061704
pimd_150,synth_cells,58261
pimd_150,timed_endpoints,55173
pimd_150,wire_length_um,3.14741e+06
