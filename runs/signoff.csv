name,figure,value
vireo_ehn,bench_cycles,632
vireo_ehn,bench_mbist_cycles,1834
vireo_ehn,bench_throughput_gbps,614.6
vireo_ehn,bench_workload_end_ns,825.5
vireo_ehn,bench_workload_start_ns,299.9
vireo_ehn,cell_area_um2,26279
vireo_ehn,core_area_um2,52502
vireo_ehn,die_area_um2,54517.5
vireo_ehn,excepted_endpoints,5358
vireo_ehn,exceptions,17
vireo_ehn,hold_slack_ns,0.003352
vireo_ehn,max_delays_ns,10.833
vireo_ehn,period_ns,0.833
vireo_ehn,power_mw,169.783
vireo_ehn,setup_slack_ns,0.006952
vireo_ehn,synth_cells,151522
vireo_ehn,timed_endpoints,244950
vireo_ehn,wire_length_um,2.15973e+06
