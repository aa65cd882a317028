name,figure,value
dpi_slice,bench_cycles_per_window,4.036
dpi_slice,bench_steady_end_ns,17183.8
dpi_slice,bench_steady_start_ns,15426.2
dpi_slice,cell_area_um2,3482.01
dpi_slice,core_area_um2,14161.3
dpi_slice,die_area_um2,14419.6
dpi_slice,excepted_endpoints,0
dpi_slice,exceptions,2
dpi_slice,hold_slack_ns,0.006252
dpi_slice,period_ns,1.111
dpi_slice,power_mw,58.3351
dpi_slice,setup_slack_ns,0.150484
dpi_slice,synth_cells,25420
dpi_slice,timed_endpoints,15910
dpi_slice,wire_length_um,167786
dpi_slice_1g,bench_cycles_per_window,4.036
dpi_slice_1g,bench_steady_end_ns,16020
dpi_slice_1g,bench_steady_start_ns,14438
dpi_slice_1g,cell_area_um2,4004.15
dpi_slice_1g,core_area_um2,14161.3
dpi_slice_1g,die_area_um2,14419.6
dpi_slice_1g,excepted_endpoints,0
dpi_slice_1g,exceptions,2
dpi_slice_1g,hold_slack_ns,0.00745
dpi_slice_1g,period_ns,1
dpi_slice_1g,power_mw,65.1444
dpi_slice_1g,setup_slack_ns,0.016689
dpi_slice_1g,synth_cells,29150
dpi_slice_1g,timed_endpoints,17682
dpi_slice_1g,wire_length_um,182114
dpi_slice_final,bench_cycles_per_window,4.036
dpi_slice_final,bench_steady_end_ns,17978.2
dpi_slice_final,bench_steady_start_ns,16220.6
dpi_slice_final,cell_area_um2,4009.15
dpi_slice_final,core_area_um2,14161.3
dpi_slice_final,die_area_um2,14419.6
dpi_slice_final,excepted_endpoints,0
dpi_slice_final,exceptions,2
dpi_slice_final,hold_slack_ns,0.006031
dpi_slice_final,period_ns,1.111
dpi_slice_final,power_mw,58.7098
dpi_slice_final,setup_slack_ns,0.120255
dpi_slice_final,synth_cells,29150
dpi_slice_final,timed_endpoints,17682
dpi_slice_final,wire_length_um,182082
lobelia_dpi,bench_cycles_per_window,4.036
lobelia_dpi,bench_idle_latency_cycles,77
lobelia_dpi,bench_steady_end_ns,17183.8
lobelia_dpi,bench_steady_start_ns,15426.2
lobelia_dpi,cell_area_um2,3438.2
lobelia_dpi,core_area_um2,157114
lobelia_dpi,die_area_um2,163592
lobelia_dpi,excepted_endpoints,582
lobelia_dpi,exceptions,16
lobelia_dpi,hold_slack_ns,0.006734
lobelia_dpi,max_delays_ns,5.111
lobelia_dpi,period_ns,1.111
lobelia_dpi,power_mw,476.355
lobelia_dpi,setup_slack_ns,0.059565
lobelia_dpi,synth_cells,19937
lobelia_dpi,timed_endpoints,17332
lobelia_dpi,wire_length_um,322956
lobelia_dpi_1g,bench_cycles_per_window,4.036
lobelia_dpi_1g,bench_idle_latency_cycles,77
lobelia_dpi_1g,bench_steady_end_ns,16020
lobelia_dpi_1g,bench_steady_start_ns,14438
lobelia_dpi_1g,cell_area_um2,3675.63
lobelia_dpi_1g,core_area_um2,157114
lobelia_dpi_1g,die_area_um2,163592
lobelia_dpi_1g,excepted_endpoints,1108
lobelia_dpi_1g,exceptions,16
lobelia_dpi_1g,hold_slack_ns,0.007215
lobelia_dpi_1g,max_delays_ns,5
lobelia_dpi_1g,period_ns,1
lobelia_dpi_1g,power_mw,531.472
lobelia_dpi_1g,setup_slack_ns,0.016874
lobelia_dpi_1g,synth_cells,21487
lobelia_dpi_1g,timed_endpoints,18384
lobelia_dpi_1g,wire_length_um,331200
lobelia_dpi_final,bench_cycles_per_window,4.036
lobelia_dpi_final,bench_idle_latency_cycles,77
lobelia_dpi_final,bench_steady_end_ns,17978.2
lobelia_dpi_final,bench_steady_start_ns,16220.6
lobelia_dpi_final,cell_area_um2,3656.55
lobelia_dpi_final,core_area_um2,157114
lobelia_dpi_final,die_area_um2,163592
lobelia_dpi_final,excepted_endpoints,1110
lobelia_dpi_final,exceptions,16
lobelia_dpi_final,hold_slack_ns,0.006018
lobelia_dpi_final,max_delays_ns,5.111
lobelia_dpi_final,period_ns,1.111
lobelia_dpi_final,power_mw,480.082
lobelia_dpi_final,setup_slack_ns,0.078326
lobelia_dpi_final,synth_cells,21563
lobelia_dpi_final,timed_endpoints,18388
lobelia_dpi_final,wire_length_um,322725
