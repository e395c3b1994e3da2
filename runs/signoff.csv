name,figure,value
thebe_fbc,bench_block_cycles,8
thebe_fbc,bench_block_cycles_w16,8
thebe_fbc,bench_block_cycles_w8,8
thebe_fbc,cell_area_um2,801030
thebe_fbc,core_area_um2,3.8236e+06
thebe_fbc,die_area_um2,3.906e+06
thebe_fbc,excepted_endpoints,430
thebe_fbc,exceptions,17
thebe_fbc,hold_slack_ns,0.090921
thebe_fbc,max_delays_ns,8
thebe_fbc,period_ns,8.333
thebe_fbc,power_mw,44.761
thebe_fbc,setup_slack_ns,1.59661
thebe_fbc,synth_cells,33257
thebe_fbc,timed_endpoints,54591
thebe_fbc,wire_length_um,3.07722e+06
thebe_fbc_trial,bench_block_cycles,8
thebe_fbc_trial,bench_block_cycles_w16,8
thebe_fbc_trial,bench_block_cycles_w8,8
thebe_fbc_trial,cell_area_um2,801030
thebe_fbc_trial,core_area_um2,3.8236e+06
thebe_fbc_trial,die_area_um2,3.906e+06
thebe_fbc_trial,excepted_endpoints,430
thebe_fbc_trial,exceptions,17
thebe_fbc_trial,hold_slack_ns,0.091082
thebe_fbc_trial,max_delays_ns,8
thebe_fbc_trial,period_ns,8.333
thebe_fbc_trial,power_mw,44.7486
thebe_fbc_trial,setup_slack_ns,0.97387
thebe_fbc_trial,synth_cells,33257
thebe_fbc_trial,timed_endpoints,54591
thebe_fbc_trial,wire_length_um,3.1001e+06
