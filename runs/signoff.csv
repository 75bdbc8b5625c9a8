name,figure,value
rxfe,bench_fft_symbol_cycles,231
rxfe,bench_symbols_missing,0
rxfe,cell_area_um2,679189
rxfe,core_area_um2,6.55746e+06
rxfe,die_area_um2,6.77884e+06
rxfe,die_aspect,1.39998
rxfe,excepted_endpoints,278
rxfe,exceptions,11
rxfe,hold_slack_ns,0.074418
rxfe,max_delays_ns,12.5
rxfe,period_ns,12.5805
rxfe,power_mw,167.543
rxfe,setup_slack_ns,0.1558
rxfe,synth_cells,50501
rxfe,timed_endpoints,37818
rxfe,wire_length_um,3.8387e+06
