name,figure,value
dpi_slice,bench_cycles_per_window,4.036
dpi_slice,bench_steady_end_ns,16588.3
dpi_slice,bench_steady_start_ns,14830.7
dpi_slice,cell_area_um2,3498.47
dpi_slice,core_area_um2,14161.3
dpi_slice,die_area_um2,14419.6
dpi_slice,excepted_endpoints,0
dpi_slice,exceptions,2
dpi_slice,hold_slack_ns,0.0082
dpi_slice,period_ns,1.111
dpi_slice,power_mw,58.3914
dpi_slice,setup_slack_ns,0.134333
dpi_slice,synth_cells,25485
dpi_slice,timed_endpoints,15910
dpi_slice,wire_length_um,170315
dpi_slice_final,bench_cycles_per_window,4.036
dpi_slice_final,bench_steady_end_ns,17482.7
dpi_slice_final,bench_steady_start_ns,15725.1
dpi_slice_final,cell_area_um2,3861.91
dpi_slice_final,core_area_um2,14161.3
dpi_slice_final,die_area_um2,14419.6
dpi_slice_final,excepted_endpoints,0
dpi_slice_final,exceptions,2
dpi_slice_final,hold_slack_ns,0.003999
dpi_slice_final,period_ns,1.111
dpi_slice_final,power_mw,58.5565
dpi_slice_final,setup_slack_ns,0.115725
dpi_slice_final,synth_cells,27720
dpi_slice_final,timed_endpoints,17446
dpi_slice_final,wire_length_um,178907
lobelia_dpi,bench_cycles_per_window,4.036
lobelia_dpi,bench_idle_latency_cycles,77
lobelia_dpi,bench_steady_end_ns,16719.4
lobelia_dpi,bench_steady_start_ns,14961.8
lobelia_dpi,cell_area_um2,3425.59
lobelia_dpi,core_area_um2,157114
lobelia_dpi,die_area_um2,163592
lobelia_dpi,excepted_endpoints,580
lobelia_dpi,exceptions,16
lobelia_dpi,hold_slack_ns,0.008755
lobelia_dpi,max_delays_ns,5.111
lobelia_dpi,period_ns,1.111
lobelia_dpi,power_mw,476.506
lobelia_dpi,setup_slack_ns,0.036203
lobelia_dpi,synth_cells,20008
lobelia_dpi,timed_endpoints,17320
lobelia_dpi,wire_length_um,318617
