name,figure,value
rxfe,bench_fft_symbol_cycles,231
rxfe,bench_symbols_missing,0
rxfe,cell_area_um2,676006
rxfe,core_area_um2,6.55746e+06
rxfe,die_area_um2,6.77884e+06
rxfe,die_aspect,1.39998
rxfe,excepted_endpoints,278
rxfe,exceptions,11
rxfe,hold_slack_ns,0.052477
rxfe,max_delays_ns,12.5
rxfe,period_ns,12.5805
rxfe,power_mw,166.694
rxfe,setup_slack_ns,0.173046
rxfe,synth_cells,50633
rxfe,timed_endpoints,36912
rxfe,wire_length_um,3.94799e+06
