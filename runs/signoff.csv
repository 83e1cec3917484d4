name,figure,value
danburite_rxb,bench_sample_rate_msps,998.4
danburite_rxb,cell_area_um2,1.22887e+06
danburite_rxb,core_area_um2,6.29065e+06
danburite_rxb,die_area_um2,6.4024e+06
danburite_rxb,excepted_endpoints,12106
danburite_rxb,exceptions,10
danburite_rxb,hold_slack_ns,0.060106
danburite_rxb,max_delays_ns,30.016
danburite_rxb,period_ns,10.016
danburite_rxb,power_mw,220.341
danburite_rxb,setup_slack_ns,0.120383
danburite_rxb,synth_cells,89955
danburite_rxb,timed_endpoints,102929
danburite_rxb,wire_length_um,7.33012e+06
