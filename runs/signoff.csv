name,figure,value
pimd,bench_cycles,432791
pimd,bench_refresh_cycles,388886
pimd,bench_residual_latency,6
pimd,bench_sweep_cycles,32768
pimd,cell_area_um2,1.0937e+06
pimd,core_area_um2,2.20373e+06
pimd,die_area_um2,2.27047e+06
pimd,excepted_endpoints,8
pimd,exceptions,5
pimd,hold_slack_ns,0.058075
pimd,max_delays_ns,3.5
pimd,period_ns,7.14
pimd,power_mw,47.4597
pimd,setup_slack_ns,0.49779
pimd,synth_cells,58307
pimd,timed_endpoints,54610
pimd,wire_length_um,3.15443e+06
pimd_150,bench_cycles,432791
pimd_150,bench_refresh_cycles,388886
pimd_150,bench_residual_latency,6
pimd_150,bench_sweep_cycles,32768
pimd_150,cell_area_um2,1.0937e+06
pimd_150,core_area_um2,2.20373e+06
pimd_150,die_area_um2,2.27047e+06
pimd_150,excepted_endpoints,8
pimd_150,exceptions,5
pimd_150,hold_slack_ns,0.058075
pimd_150,max_delays_ns,3.5
pimd_150,period_ns,6.66
pimd_150,power_mw,50.8792
pimd_150,setup_slack_ns,0.01779
pimd_150,synth_cells,58307
pimd_150,timed_endpoints,54610
pimd_150,wire_length_um,3.15443e+06
