name,figure,value
sldc,bench_bytes_per_cycle,4.8966
sldc,bench_verify_latency_cycles,5
sldc,cell_area_um2,1.68537e+06
sldc,core_area_um2,4.03032e+06
sldc,die_area_um2,4.105e+06
sldc,excepted_endpoints,26568
sldc,exceptions,20
sldc,hold_slack_ns,0.053765
sldc,max_delays_ns,47.5
sldc,period_ns,7.5
sldc,power_mw,132.591
sldc,setup_slack_ns,0.186518
sldc,synth_cells,81957
sldc,timed_endpoints,77527
sldc,wire_length_um,5.05228e+06
sldc_eco1,bench_bytes_per_cycle,4.8966
sldc_eco1,bench_verify_latency_cycles,5
sldc_eco1,cell_area_um2,1.6857e+06
sldc_eco1,core_area_um2,4.03032e+06
sldc_eco1,die_area_um2,4.105e+06
sldc_eco1,excepted_endpoints,26568
sldc_eco1,exceptions,20
sldc_eco1,hold_slack_ns,0.053763
sldc_eco1,max_delays_ns,47.5
sldc_eco1,period_ns,7.5
sldc_eco1,power_mw,132.599
sldc_eco1,setup_slack_ns,0.186679
sldc_eco1,synth_cells,81993
sldc_eco1,timed_endpoints,77527
sldc_eco1,wire_length_um,5.06236e+06
sldc_eco2,bench_bytes_per_cycle,4.8966
sldc_eco2,bench_verify_latency_cycles,5
sldc_eco2,cell_area_um2,1.69124e+06
sldc_eco2,core_area_um2,4.03032e+06
sldc_eco2,die_area_um2,4.105e+06
sldc_eco2,excepted_endpoints,26620
sldc_eco2,exceptions,20
sldc_eco2,hold_slack_ns,0.05028
sldc_eco2,max_delays_ns,52
sldc_eco2,period_ns,7.5
sldc_eco2,power_mw,132.351
sldc_eco2,setup_slack_ns,0.163381
sldc_eco2,synth_cells,81999
sldc_eco2,timed_endpoints,77529
sldc_eco2,wire_length_um,5.03522e+06
sldc_lp,bench_bytes_per_cycle,4.8966
sldc_lp,bench_verify_latency_cycles,5
sldc_lp,synth_cells,81993
