name,figure,value
vireo_ehn,bench_cycles,632
vireo_ehn,bench_mbist_cycles,1834
vireo_ehn,bench_throughput_gbps,614.6
vireo_ehn,bench_workload_end_ns,825.5
vireo_ehn,bench_workload_start_ns,299.9
vireo_ehn,cell_area_um2,25948.6
vireo_ehn,core_area_um2,52502
vireo_ehn,die_area_um2,54517.5
vireo_ehn,excepted_endpoints,8180
vireo_ehn,exceptions,16
vireo_ehn,hold_slack_ns,-0.010029
vireo_ehn,max_delays_ns,10.833
vireo_ehn,period_ns,0.833
vireo_ehn,power_mw,168.538
vireo_ehn,setup_slack_ns,-0.194428
vireo_ehn,synth_cells,151522
vireo_ehn,timed_endpoints,244104
vireo_ehn,wire_length_um,2.31132e+06
