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
