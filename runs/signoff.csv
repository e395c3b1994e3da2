name,figure,value
thebe_fbc,bench_block_cycles,8
thebe_fbc,bench_block_cycles_w16,8
thebe_fbc,bench_block_cycles_w8,8
thebe_fbc,cell_area_um2,797514
thebe_fbc,core_area_um2,3.8236e+06
thebe_fbc,die_area_um2,3.906e+06
thebe_fbc,excepted_endpoints,430
thebe_fbc,exceptions,17
thebe_fbc,hold_slack_ns,0.062408
thebe_fbc,max_delays_ns,15
thebe_fbc,period_ns,8.333
thebe_fbc,power_mw,40.6219
thebe_fbc,setup_slack_ns,1.76962
thebe_fbc,synth_cells,32446
thebe_fbc,timed_endpoints,54669
thebe_fbc,wire_length_um,3.0143e+06
thebe_fbc_140,bench_block_cycles,8
thebe_fbc_140,bench_block_cycles_w16,8
thebe_fbc_140,bench_block_cycles_w8,8
thebe_fbc_140,cell_area_um2,797514
thebe_fbc_140,core_area_um2,3.8236e+06
thebe_fbc_140,die_area_um2,3.906e+06
thebe_fbc_140,excepted_endpoints,430
thebe_fbc_140,exceptions,17
thebe_fbc_140,hold_slack_ns,0.062408
thebe_fbc_140,max_delays_ns,7
thebe_fbc_140,period_ns,7.143
thebe_fbc_140,power_mw,47.2322
thebe_fbc_140,setup_slack_ns,0.579623
thebe_fbc_140,synth_cells,32446
thebe_fbc_140,timed_endpoints,54669
thebe_fbc_140,wire_length_um,3.0143e+06
thebe_fbc_eco,bench_block_cycles,8
thebe_fbc_eco,bench_block_cycles_w16,8
thebe_fbc_eco,bench_block_cycles_w8,8
thebe_fbc_eco,cell_area_um2,801030
thebe_fbc_eco,core_area_um2,3.8236e+06
thebe_fbc_eco,die_area_um2,3.906e+06
thebe_fbc_eco,excepted_endpoints,430
thebe_fbc_eco,exceptions,17
thebe_fbc_eco,hold_slack_ns,0.090921
thebe_fbc_eco,max_delays_ns,8
thebe_fbc_eco,period_ns,8.333
thebe_fbc_eco,power_mw,44.7611
thebe_fbc_eco,setup_slack_ns,1.59652
thebe_fbc_eco,synth_cells,33281
thebe_fbc_eco,timed_endpoints,54591
thebe_fbc_eco,wire_length_um,3.07761e+06
thebe_fbc_qhd,bench_block_cycles,8
thebe_fbc_qhd,bench_block_cycles_w16,8
thebe_fbc_qhd,bench_block_cycles_w8,8
thebe_fbc_qhd,cell_area_um2,799880
thebe_fbc_qhd,core_area_um2,5.02369e+06
thebe_fbc_qhd,die_area_um2,5.1177e+06
thebe_fbc_qhd,excepted_endpoints,430
thebe_fbc_qhd,exceptions,17
thebe_fbc_qhd,hold_slack_ns,0.060431
thebe_fbc_qhd,max_delays_ns,15
thebe_fbc_qhd,period_ns,8.333
thebe_fbc_qhd,power_mw,44.6655
thebe_fbc_qhd,setup_slack_ns,0.653533
thebe_fbc_qhd,synth_cells,32584
thebe_fbc_qhd,timed_endpoints,54697
thebe_fbc_qhd,wire_length_um,3.08249e+06
