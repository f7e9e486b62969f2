name,figure,value
acq,bench_cycles,64510
acq,bench_sample_cycles,16
acq,cell_area_um2,921701
acq,core_area_um2,5.97976e+06
acq,die_area_um2,6.08598e+06
acq,excepted_endpoints,14564
acq,exceptions,16
acq,hold_slack_ns,0.034242
acq,max_delays_ns,8
acq,period_ns,8.6806
acq,power_mw,45.7545
acq,setup_slack_ns,0.161176
acq,synth_cells,42834
acq,timed_endpoints,45549
acq,wire_length_um,3.87529e+06
acq_eco,bench_cycles,64510
acq_eco,bench_sample_cycles,16
acq_eco,cell_area_um2,921710
acq_eco,core_area_um2,5.97976e+06
acq_eco,die_area_um2,6.08598e+06
acq_eco,eco_cells_pct,0.00914144
acq_eco,excepted_endpoints,14564
acq_eco,exceptions,16
acq_eco,hold_slack_ns,0.034242
acq_eco,max_delays_ns,8
acq_eco,period_ns,8.3333
acq_eco,power_mw,47.6495
acq_eco,setup_slack_ns,0.057978
acq_eco,synth_cells,54462
acq_eco,timed_endpoints,45549
acq_eco,wire_length_um,3.87527e+06
acq_floor,bench_cycles,64510
acq_floor,bench_sample_cycles,16
acq_floor,cell_area_um2,921710
acq_floor,core_area_um2,5.97976e+06
acq_floor,die_area_um2,6.08598e+06
acq_floor,eco_cells,0
acq_floor,excepted_endpoints,14580
acq_floor,exceptions,16
acq_floor,hold_slack_ns,0.034228
acq_floor,max_delays_ns,8
acq_floor,period_ns,8.3333
acq_floor,power_mw,47.7003
acq_floor,setup_slack_ns,0.057947
acq_floor,synth_cells,42896
acq_floor,timed_endpoints,45597
acq_floor,wire_length_um,3.89043e+06
