name,figure,value
rast_slice,bench_deposit_rate_pct,100
rast_slice,bench_frame_cycles,512
rast_slice,cell_area_um2,353433
rast_slice,core_area_um2,3.60394e+06
rast_slice,die_area_um2,3.64637e+06
rast_slice,excepted_endpoints,488
rast_slice,exceptions,26
rast_slice,hold_slack_ns,0.050437
rast_slice,max_delays_ns,12
rast_slice,period_ns,12
rast_slice,power_mw,136.555
rast_slice,setup_slack_ns,0.282986
rast_slice,synth_cells,24571
rast_slice,timed_endpoints,23490
rast_slice,wire_length_um,2.08523e+06
rast_slice_eco,bench_deposit_rate_pct,100
rast_slice_eco,bench_eco_deposit_pct,30.73
rast_slice_eco,bench_eco_frame_cycles,1655
rast_slice_eco,bench_frame_cycles,512
rast_slice_eco,cell_area_um2,353433
rast_slice_eco,core_area_um2,3.60394e+06
rast_slice_eco,die_area_um2,3.64637e+06
rast_slice_eco,eco_cells_changed,0
rast_slice_eco,excepted_endpoints,488
rast_slice_eco,exceptions,26
rast_slice_eco,hold_slack_ns,0.049943
rast_slice_eco,max_delays_ns,12
rast_slice_eco,period_ns,12
rast_slice_eco,power_mw,135.621
rast_slice_eco,setup_slack_ns,0.282982
rast_slice_eco,synth_cells,24464
rast_slice_eco,timed_endpoints,23494
rast_slice_eco,wire_length_um,2.09254e+06
