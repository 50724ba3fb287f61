name,figure,value
rmac,bench_hit_gbps,57.66
rmac,bench_hit_latency_cycles,5
rmac,cell_area_um2,11954.6
rmac,core_area_um2,82529.8
rmac,die_area_um2,85651.1
rmac,excepted_endpoints,1864
rmac,exceptions,8
rmac,hold_slack_ns,0.004243
rmac,max_delays_ns,1.111
rmac,period_ns,1.11
rmac,power_mw,142.107
rmac,setup_slack_ns,0.006527
rmac,synth_cells,75825
rmac,timed_endpoints,55032
rmac,wire_length_um,788174
rmac_a1,bench_hit_gbps,57.66
rmac_a1,bench_hit_latency_cycles,5
rmac_a1,cell_area_um2,11954.6
rmac_a1,core_area_um2,82529.8
rmac_a1,die_area_um2,85651.1
rmac_a1,excepted_endpoints,1864
rmac_a1,exceptions,8
rmac_a1,hold_slack_ns,0.004253
rmac_a1,max_delays_ns,1.111
rmac_a1,period_ns,1.11
rmac_a1,power_mw,142.086
rmac_a1,setup_slack_ns,0.006523
rmac_a1,synth_cells,75421
rmac_a1,timed_endpoints,55036
rmac_a1,wire_length_um,789747
