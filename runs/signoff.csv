name,figure,value
scatter_tile,bench_cycles_per_kilosample,2000
scatter_tile,bench_latency_cycles,19
scatter_tile,bench_workload_end_ns,23924
scatter_tile,bench_workload_start_ns,7363
scatter_tile,cell_area_um2,303956
scatter_tile,core_area_um2,467114
scatter_tile,die_area_um2,479169
scatter_tile,excepted_endpoints,0
scatter_tile,exceptions,1
scatter_tile,hold_slack_ns,0.04645
scatter_tile,period_ns,7.142
scatter_tile,power_mw,23.4104
scatter_tile,setup_slack_ns,0.1413
scatter_tile,synth_cells,17453
scatter_tile,timed_endpoints,19854
scatter_tile,wire_length_um,714376
scene_convolver,bench_cycles_per_kilosample,2000
scene_convolver,bench_latency_cycles,19
scene_convolver,bench_workload_end_ns,23924
scene_convolver,bench_workload_start_ns,7363
scene_convolver,cell_area_um2,236353
scene_convolver,core_area_um2,7.13162e+06
scene_convolver,die_area_um2,7.21889e+06
scene_convolver,excepted_endpoints,0
scene_convolver,exceptions,2
scene_convolver,hold_slack_ns,0.09529
scene_convolver,period_ns,7.142
scene_convolver,power_mw,177.416
scene_convolver,setup_slack_ns,0.236293
scene_convolver,synth_cells,8356
scene_convolver,timed_endpoints,19677
scene_convolver,wire_length_um,1.0585e+06
scene_convolver_strip,bench_cycles_per_kilosample,2000
scene_convolver_strip,bench_latency_cycles,19
scene_convolver_strip,bench_workload_end_ns,23924
scene_convolver_strip,bench_workload_start_ns,7363
scene_convolver_strip,cell_area_um2,233252
scene_convolver_strip,core_area_um2,4.28766e+06
scene_convolver_strip,die_area_um2,4.37555e+06
scene_convolver_strip,excepted_endpoints,0
scene_convolver_strip,exceptions,2
scene_convolver_strip,hold_slack_ns,0.088218
scene_convolver_strip,period_ns,7.142
scene_convolver_strip,power_mw,177.153
scene_convolver_strip,setup_slack_ns,0.361018
scene_convolver_strip,synth_cells,8322
scene_convolver_strip,timed_endpoints,19707
scene_convolver_strip,wire_length_um,1.14055e+06
