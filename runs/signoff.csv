name,figure,value
fce,bench_latency_cycles,1505
fce,cell_area_um2,900309
fce,core_area_um2,2.72417e+06
fce,die_area_um2,2.81676e+06
fce,excepted_endpoints,2914
fce,exceptions,20
fce,hold_slack_ns,0.045287
fce,max_delays_ns,47.299
fce,period_ns,7.299
fce,power_mw,33.084
fce,setup_slack_ns,0.531517
fce,synth_cells,91246
fce,timed_endpoints,27433
fce,wire_length_um,3.38962e+06
fce_150,bench_latency_cycles,1505
fce_150,cell_area_um2,902550
fce_150,core_area_um2,2.72417e+06
fce_150,die_area_um2,2.81676e+06
fce_150,excepted_endpoints,2914
fce_150,exceptions,20
fce_150,hold_slack_ns,0.051916
fce_150,max_delays_ns,46.666
fce_150,period_ns,6.666
fce_150,power_mw,35.9425
fce_150,setup_slack_ns,0.332101
fce_150,synth_cells,91246
fce_150,timed_endpoints,27433
fce_150,wire_length_um,3.39644e+06
fce_eco,bench_latency_cycles,1505
fce_eco,cell_area_um2,903076
fce_eco,core_area_um2,2.72417e+06
fce_eco,die_area_um2,2.81676e+06
fce_eco,eco_cells_changed,49
fce_eco,excepted_endpoints,4746
fce_eco,exceptions,22
fce_eco,hold_slack_ns,0.045915
fce_eco,max_delays_ns,47.299
fce_eco,multicycles,3
fce_eco,period_ns,7.299
fce_eco,power_mw,33.1225
fce_eco,setup_slack_ns,0.523683
fce_eco,synth_cells,91430
fce_eco,timed_endpoints,27481
fce_eco,wire_length_um,3.44075e+06
fce_meco,bench_latency_cycles,1505
fce_meco,cell_area_um2,900309
fce_meco,core_area_um2,2.72417e+06
fce_meco,die_area_um2,2.81676e+06
fce_meco,excepted_endpoints,2920
fce_meco,exceptions,20
fce_meco,hold_slack_ns,0.045316
fce_meco,max_delays_ns,47.299
fce_meco,period_ns,7.299
fce_meco,power_mw,33.0889
fce_meco,setup_slack_ns,0.466404
fce_meco,synth_cells,91222
fce_meco,timed_endpoints,27437
fce_meco,wire_length_um,3.39731e+06
