name,figure,value
rxfe,bench_fft_symbol_cycles,231
rxfe,bench_symbols_missing,0
rxfe,cell_area_um2,666507
rxfe,core_area_um2,6.55746e+06
rxfe,die_area_um2,6.77884e+06
rxfe,die_aspect,1.39998
rxfe,excepted_endpoints,282
rxfe,exceptions,11
rxfe,hold_slack_ns,0.066128
rxfe,max_delays_ns,12.5
rxfe,period_ns,12.5805
rxfe,power_mw,164.519
rxfe,setup_slack_ns,0.147981
rxfe,synth_cells,50697
rxfe,timed_endpoints,36812
rxfe,wire_length_um,3.71184e+06
