name,figure,value
otfs_demod,bench_frame_cycles,16597
otfs_demod,cell_area_um2,1.48716e+06
otfs_demod,core_area_um2,3.42598e+06
otfs_demod,die_area_um2,3.52901e+06
otfs_demod,excepted_endpoints,3154
otfs_demod,exceptions,20
otfs_demod,hold_slack_ns,0.05238
otfs_demod,max_delays_ns,99.09
otfs_demod,period_ns,9.09
otfs_demod,power_mw,75.2044
otfs_demod,setup_slack_ns,0.294528
otfs_demod,synth_cells,104173
otfs_demod,timed_endpoints,30013
otfs_demod,wire_length_um,5.73066e+06
otfs_demod_eco,bench_frame_cycles,16597
otfs_demod_eco,cell_area_um2,1.48719e+06
otfs_demod_eco,core_area_um2,3.42598e+06
otfs_demod_eco,die_area_um2,3.52901e+06
otfs_demod_eco,eco_changed_pct,0.0042761
otfs_demod_eco,excepted_endpoints,3154
otfs_demod_eco,exceptions,20
otfs_demod_eco,hold_slack_ns,0.052227
otfs_demod_eco,max_delays_ns,98.7
otfs_demod_eco,period_ns,8.7
otfs_demod_eco,power_mw,78.5304
otfs_demod_eco,setup_slack_ns,0.020223
otfs_demod_eco,synth_cells,104173
otfs_demod_eco,timed_endpoints,30013
otfs_demod_eco,wire_length_um,5.73067e+06
