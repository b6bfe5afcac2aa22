name,figure,value
mlc_bank_lane,bench_group_cycles,7278
mlc_bank_lane,cell_area_um2,863847
mlc_bank_lane,core_area_um2,2.58569e+06
mlc_bank_lane,die_area_um2,2.63493e+06
mlc_bank_lane,excepted_endpoints,0
mlc_bank_lane,exceptions,1
mlc_bank_lane,hold_slack_ns,0.068409
mlc_bank_lane,period_ns,8.695
mlc_bank_lane,power_mw,44.1477
mlc_bank_lane,setup_slack_ns,0.495105
mlc_bank_lane,synth_cells,33344
mlc_bank_lane,timed_endpoints,38230
mlc_bank_lane,wire_length_um,2.82565e+06
mlc_top,bench_group_cycles,7278
mlc_top,cell_area_um2,363455
mlc_top,core_area_um2,1.19678e+07
mlc_top,die_area_um2,1.19678e+07
mlc_top,excepted_endpoints,5756
mlc_top,exceptions,17
mlc_top,hold_slack_ns,0.086648
mlc_top,max_delays_ns,48.695
mlc_top,period_ns,8.695
mlc_top,power_mw,204.165
mlc_top,setup_slack_ns,0.344438
mlc_top,synth_cells,15272
mlc_top,timed_endpoints,21405
mlc_top,wire_length_um,1.80719e+06
