name,figure,value
danburite_rxb,bench_sample_rate_msps,998.4
danburite_rxb,cell_area_um2,1.2816e+06
danburite_rxb,core_area_um2,5.97877e+06
danburite_rxb,die_area_um2,6.0882e+06
danburite_rxb,excepted_endpoints,12802
danburite_rxb,exceptions,10
danburite_rxb,hold_slack_ns,0.097791
danburite_rxb,max_delays_ns,30.016
danburite_rxb,period_ns,10.016
danburite_rxb,power_mw,216.688
danburite_rxb,setup_slack_ns,0.053703
danburite_rxb,synth_cells,92645
danburite_rxb,timed_endpoints,105067
danburite_rxb,wire_length_um,8.89277e+06
danburite_rxb_eco,bench_sample_rate_msps,998.4
danburite_rxb_eco,cell_area_um2,1.2816e+06
danburite_rxb_eco,core_area_um2,5.97877e+06
danburite_rxb_eco,die_area_um2,6.0882e+06
danburite_rxb_eco,excepted_endpoints,12802
danburite_rxb_eco,exceptions,10
danburite_rxb_eco,hold_slack_ns,0.097791
danburite_rxb_eco,max_delays_ns,30.016
danburite_rxb_eco,period_ns,10.016
danburite_rxb_eco,power_mw,216.688
danburite_rxb_eco,setup_slack_ns,0.053703
danburite_rxb_eco,synth_cells,92590
danburite_rxb_eco,timed_endpoints,105067
danburite_rxb_eco,wire_length_um,8.89279e+06
