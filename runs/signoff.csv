name,figure,value
acq,bench_cycles,64510
acq,bench_sample_cycles,16
acq,cell_area_um2,995670
acq,core_area_um2,5.97976e+06
acq,die_area_um2,6.08598e+06
acq,excepted_endpoints,14576
acq,exceptions,16
acq,hold_slack_ns,0.038867
acq,max_delays_ns,8
acq,period_ns,8.6806
acq,power_mw,54.7954
acq,setup_slack_ns,0.219327
acq,synth_cells,42834
acq,timed_endpoints,45555
acq,wire_length_um,3.90717e+06
acq_eco,bench_cycles,64510
acq_eco,bench_sample_cycles,16
acq_eco,cell_area_um2,995690
acq_eco,core_area_um2,5.97976e+06
acq_eco,die_area_um2,6.08598e+06
acq_eco,eco_cells_pct,0.0180151
acq_eco,excepted_endpoints,14576
acq_eco,exceptions,16
acq_eco,hold_slack_ns,0.038788
acq_eco,max_delays_ns,8
acq_eco,period_ns,8.3333
acq_eco,power_mw,57.0635
acq_eco,setup_slack_ns,0.050036
acq_eco,synth_cells,55264
acq_eco,timed_endpoints,45555
acq_eco,wire_length_um,3.90711e+06
