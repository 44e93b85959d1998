name,figure,value
hcb,bench_latency_cycles,18
hcb,bench_llr_per_cycle,15.89
hcb,cell_area_um2,21230.4
hcb,core_area_um2,60186.2
hcb,die_area_um2,63078.9
hcb,excepted_endpoints,648
hcb,exceptions,13
hcb,hold_slack_ns,-0.035287
hcb,max_delays_ns,12.727
hcb,period_ns,0.909
hcb,power_mw,85.6293
hcb,setup_slack_ns,-0.069304
hcb,synth_cells,123374
hcb,timed_endpoints,115944
hcb,wire_length_um,1.58386e+06
