name,figure,value
fluting_dfe,bench_context_change_cycles,38
fluting_dfe,bench_dropped_samples,0
fluting_dfe,bench_listen_bank_cycles,882
fluting_dfe,bench_switch_cycles,1085
fluting_dfe,cell_area_um2,14073.4
fluting_dfe,core_area_um2,39508.3
fluting_dfe,die_area_um2,41290.6
fluting_dfe,excepted_endpoints,348
fluting_dfe,exceptions,15
fluting_dfe,hold_slack_ns,0.004035
fluting_dfe,max_delays_ns,1
fluting_dfe,period_ns,1
fluting_dfe,power_mw,90.2496
fluting_dfe,setup_slack_ns,0.01016
fluting_dfe,synth_cells,90337
fluting_dfe,timed_endpoints,50774
fluting_dfe,wire_length_um,600151
