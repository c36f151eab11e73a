name,figure,value
rhone_ldpc,bench_bist_cycles,10327
rhone_ldpc,bench_codeword_cycles,1024
rhone_ldpc,cell_area_um2,2.57488e+06
rhone_ldpc,core_area_um2,6.69024e+06
rhone_ldpc,die_area_um2,6.79867e+06
rhone_ldpc,excepted_endpoints,10012
rhone_ldpc,exceptions,23
rhone_ldpc,hold_slack_ns,0.071428
rhone_ldpc,max_delays_ns,96.43
rhone_ldpc,period_ns,6.43
rhone_ldpc,power_mw,277.758
rhone_ldpc,setup_slack_ns,0.536192
rhone_ldpc,synth_cells,90800
rhone_ldpc,timed_endpoints,189584
rhone_ldpc,wire_length_um,7.80679e+06
