name,figure,value
milonga_rake,bench_cycles_per_codeword,103.82
milonga_rake,bench_latency_cycles,223
milonga_rake,cell_area_um2,1.25339e+06
milonga_rake,core_area_um2,3.23656e+06
milonga_rake,die_area_um2,3.38166e+06
milonga_rake,excepted_endpoints,272
milonga_rake,exceptions,20
milonga_rake,hold_slack_ns,0.001372
milonga_rake,max_delays_ns,6.993
milonga_rake,period_ns,6.993
milonga_rake,power_mw,74.0645
milonga_rake,setup_slack_ns,0.060515
milonga_rake,synth_cells,127604
milonga_rake,timed_endpoints,41993
milonga_rake,wire_length_um,4.56945e+06
