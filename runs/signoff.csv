name,figure,value
pimd,bench_cycles,432791
pimd,bench_refresh_cycles,388886
pimd,bench_residual_latency,6
pimd,bench_sweep_cycles,32768
pimd,cell_area_um2,1.09804e+06
pimd,core_area_um2,2.20373e+06
pimd,die_area_um2,2.27047e+06
pimd,excepted_endpoints,8
pimd,exceptions,5
pimd,hold_slack_ns,0.064114
pimd,max_delays_ns,3.5
pimd,period_ns,7.14
pimd,power_mw,47.4833
pimd,setup_slack_ns,0.034732
pimd,synth_cells,57882
pimd,timed_endpoints,54527
pimd,wire_length_um,3.19081e+06
