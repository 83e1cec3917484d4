name,figure,value
danburite_rxb,bench_sample_rate_msps,998.4
danburite_rxb,cell_area_um2,1.24857e+06
danburite_rxb,core_area_um2,3.6137e+06
danburite_rxb,die_area_um2,4.75988e+06
danburite_rxb,excepted_endpoints,12854
danburite_rxb,exceptions,10
danburite_rxb,hold_slack_ns,0.099314
danburite_rxb,max_delays_ns,30.016
danburite_rxb,period_ns,10.016
danburite_rxb,power_mw,175.813
danburite_rxb,setup_slack_ns,0.111662
danburite_rxb,synth_cells,92692
danburite_rxb,timed_endpoints,105247
danburite_rxb,wire_length_um,7.32439e+06
danburite_rxb_adc,bench_sample_rate_msps,998.4
danburite_rxb_adc,cell_area_um2,1.24857e+06
danburite_rxb_adc,core_area_um2,3.6137e+06
danburite_rxb_adc,die_area_um2,4.75988e+06
danburite_rxb_adc,excepted_endpoints,12854
danburite_rxb_adc,exceptions,10
danburite_rxb_adc,hold_slack_ns,0.099314
danburite_rxb_adc,max_delays_ns,30.016
danburite_rxb_adc,period_ns,10.016
danburite_rxb_adc,power_mw,175.854
danburite_rxb_adc,setup_slack_ns,0.114406
danburite_rxb_adc,synth_cells,92732
danburite_rxb_adc,timed_endpoints,105247
danburite_rxb_adc,wire_length_um,7.32627e+06
danburite_rxb_eco,bench_sample_rate_msps,998.4
danburite_rxb_eco,cell_area_um2,1.24857e+06
danburite_rxb_eco,core_area_um2,3.6137e+06
danburite_rxb_eco,die_area_um2,4.75988e+06
danburite_rxb_eco,excepted_endpoints,12854
danburite_rxb_eco,exceptions,10
danburite_rxb_eco,hold_slack_ns,0.099314
danburite_rxb_eco,max_delays_ns,30.016
danburite_rxb_eco,period_ns,10.016
danburite_rxb_eco,power_mw,175.813
danburite_rxb_eco,setup_slack_ns,0.114406
danburite_rxb_eco,synth_cells,93122
danburite_rxb_eco,timed_endpoints,105247
danburite_rxb_eco,wire_length_um,7.32465e+06
