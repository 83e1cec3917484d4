name,figure,value
danburite_rxb,bench_sample_rate_msps,998.4
danburite_rxb,cell_area_um2,1.25423e+06
danburite_rxb,core_area_um2,3.6137e+06
danburite_rxb,die_area_um2,4.75988e+06
danburite_rxb,excepted_endpoints,12834
danburite_rxb,exceptions,10
danburite_rxb,hold_slack_ns,0.04844
danburite_rxb,max_delays_ns,30.016
danburite_rxb,period_ns,10.016
danburite_rxb,power_mw,176.42
danburite_rxb,setup_slack_ns,0.104862
danburite_rxb,synth_cells,92960
danburite_rxb,timed_endpoints,104715
danburite_rxb,wire_length_um,7.40264e+06
