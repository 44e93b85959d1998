name,figure,value
hcb,bench_latency_cycles,18
hcb,bench_llr_per_cycle,15.89
hcb,cell_area_um2,21335
hcb,core_area_um2,60186.2
hcb,die_area_um2,63078.9
hcb,excepted_endpoints,648
hcb,exceptions,13
hcb,hold_slack_ns,0.00087
hcb,max_delays_ns,12.727
hcb,period_ns,0.909
hcb,power_mw,85.8188
hcb,setup_slack_ns,8.1e-05
hcb,synth_cells,123374
hcb,timed_endpoints,115944
hcb,wire_length_um,1.58737e+06
hcb_eco,bench_latency_cycles,18
hcb_eco,bench_llr_per_cycle,15.89
hcb_eco,cell_area_um2,22620
hcb_eco,core_area_um2,60186.2
hcb_eco,die_area_um2,63078.9
hcb_eco,excepted_endpoints,648
hcb_eco,exceptions,13
hcb_eco,hold_slack_ns,-0.001409
hcb_eco,max_delays_ns,12.727
hcb_eco,period_ns,0.909
hcb_eco,power_mw,88.3453
hcb_eco,setup_slack_ns,-0.025815
hcb_eco,synth_cells,123374
hcb_eco,timed_endpoints,115944
hcb_eco,wire_length_um,1.60075e+06
