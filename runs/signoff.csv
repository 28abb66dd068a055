name,figure,value
sinopia_dbc,bench_latency_cycles,192
sinopia_dbc,bench_pixels_per_clock,1
sinopia_dbc,cell_area_um2,555942
sinopia_dbc,core_area_um2,5.78484e+06
sinopia_dbc,die_area_um2,6.15033e+06
sinopia_dbc,excepted_endpoints,12008
sinopia_dbc,exceptions,16
sinopia_dbc,hold_slack_ns,0.102499
sinopia_dbc,logic_power_mw,35.8518
sinopia_dbc,max_delays_ns,12.2436
sinopia_dbc,period_ns,12.2436
sinopia_dbc,power_mw,107.967
sinopia_dbc,setup_slack_ns,1.13332
sinopia_dbc,synth_cells,42531
sinopia_dbc,timed_endpoints,64202
sinopia_dbc,wire_length_um,2.80231e+06
sinopia_dbc_93,bench_latency_cycles,192
sinopia_dbc_93,bench_pixels_per_clock,1
sinopia_dbc_93,cell_area_um2,572781
sinopia_dbc_93,core_area_um2,5.78484e+06
sinopia_dbc_93,die_area_um2,6.15033e+06
sinopia_dbc_93,excepted_endpoints,12112
sinopia_dbc_93,exceptions,16
sinopia_dbc_93,hold_slack_ns,0.070183
sinopia_dbc_93,max_delays_ns,10.7744
sinopia_dbc_93,period_ns,10.7744
sinopia_dbc_93,power_mw,124.517
sinopia_dbc_93,setup_slack_ns,1.25743
sinopia_dbc_93,synth_cells,39960
sinopia_dbc_93,timed_endpoints,64916
sinopia_dbc_93,wire_length_um,2.83907e+06
sinopia_dbc_eco,bench_latency_cycles,192
sinopia_dbc_eco,bench_pixels_per_clock,1
sinopia_dbc_eco,cell_area_um2,574316
sinopia_dbc_eco,core_area_um2,5.78484e+06
sinopia_dbc_eco,die_area_um2,6.15033e+06
sinopia_dbc_eco,excepted_endpoints,10966
sinopia_dbc_eco,exceptions,16
sinopia_dbc_eco,hold_slack_ns,0.081702
sinopia_dbc_eco,max_delays_ns,12.2436
sinopia_dbc_eco,period_ns,12.2436
sinopia_dbc_eco,power_mw,123.789
sinopia_dbc_eco,setup_slack_ns,2.13932
sinopia_dbc_eco,synth_cells,39720
sinopia_dbc_eco,timed_endpoints,62036
sinopia_dbc_eco,wire_length_um,2.70456e+06
sinopia_trial_top,bench_latency_cycles,194
sinopia_trial_top,bench_pixels_per_clock,1
sinopia_trial_top,cell_area_um2,8459.36
sinopia_trial_top,core_area_um2,7.13017e+06
sinopia_trial_top,die_area_um2,7.24998e+06
sinopia_trial_top,excepted_endpoints,100
sinopia_trial_top,exceptions,12
sinopia_trial_top,hold_slack_ns,0.005865
sinopia_trial_top,max_delays_ns,12.2436
sinopia_trial_top,period_ns,12.2436
sinopia_trial_top,power_mw,109.535
sinopia_trial_top,setup_slack_ns,4.12888
sinopia_trial_top,synth_cells,142
sinopia_trial_top,timed_endpoints,1317
sinopia_trial_top,wire_length_um,103157
