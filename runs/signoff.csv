name,figure,value
rmac,bench_hit_gbps,57.66
rmac,bench_hit_latency_cycles,5
rmac,cell_area_um2,11982.6
rmac,core_area_um2,82529.8
rmac,die_area_um2,85651.1
rmac,excepted_endpoints,1860
rmac,exceptions,8
rmac,hold_slack_ns,0.005371
rmac,max_delays_ns,1.111
rmac,period_ns,1.11
rmac,power_mw,141.872
rmac,setup_slack_ns,0.006707
rmac,synth_cells,75426
rmac,timed_endpoints,54970
rmac,wire_length_um,785434
