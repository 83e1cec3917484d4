name,figure,value
danburite_rxb,bench_sample_rate_msps,998.4
danburite_rxb,cell_area_um2,1.25559e+06
danburite_rxb,core_area_um2,3.55031e+06
danburite_rxb,die_area_um2,4.698e+06
danburite_rxb,excepted_endpoints,12846
danburite_rxb,exceptions,10
danburite_rxb,hold_slack_ns,0.072865
danburite_rxb,max_delays_ns,30.016
danburite_rxb,period_ns,10.016
danburite_rxb,power_mw,176.242
danburite_rxb,setup_slack_ns,0.112001
danburite_rxb,synth_cells,92692
danburite_rxb,timed_endpoints,105243
danburite_rxb,wire_length_um,7.25546e+06
danburite_rxb_adc,bench_sample_rate_msps,998.4
danburite_rxb_adc,cell_area_um2,1.25559e+06
danburite_rxb_adc,core_area_um2,3.55031e+06
danburite_rxb_adc,die_area_um2,4.698e+06
danburite_rxb_adc,excepted_endpoints,12846
danburite_rxb_adc,exceptions,10
danburite_rxb_adc,hold_slack_ns,0.072866
danburite_rxb_adc,max_delays_ns,30.016
danburite_rxb_adc,period_ns,10.016
danburite_rxb_adc,power_mw,176.281
danburite_rxb_adc,setup_slack_ns,0.111996
danburite_rxb_adc,synth_cells,92732
danburite_rxb_adc,timed_endpoints,105243
danburite_rxb_adc,wire_length_um,7.2569e+06
danburite_rxb_eco,bench_sample_rate_msps,998.4
danburite_rxb_eco,cell_area_um2,1.25559e+06
danburite_rxb_eco,core_area_um2,3.55031e+06
danburite_rxb_eco,die_area_um2,4.698e+06
danburite_rxb_eco,excepted_endpoints,12846
danburite_rxb_eco,exceptions,10
danburite_rxb_eco,hold_slack_ns,0.072865
danburite_rxb_eco,max_delays_ns,30.016
danburite_rxb_eco,period_ns,10.016
danburite_rxb_eco,power_mw,176.242
danburite_rxb_eco,setup_slack_ns,0.111996
danburite_rxb_eco,synth_cells,93122
danburite_rxb_eco,timed_endpoints,105243
danburite_rxb_eco,wire_length_um,7.25552e+06
