name,figure,value
cbfb_chip,bench_kick_latency_cycles,62
cbfb_chip,bench_ramp_kick_latency_cycles,62.51
cbfb_chip,bench_update_cycles,237
cbfb_chip,cell_area_um2,1.21763e+06
cbfb_chip,core_area_um2,3.03386e+06
cbfb_chip,core_power_mw,37.4636
cbfb_chip,die_area_um2,6.07622e+06
cbfb_chip,excepted_endpoints,1294
cbfb_chip,exceptions,30
cbfb_chip,hold_slack_ns,0.0982
cbfb_chip,max_delays_ns,44.2727
cbfb_chip,period_ns,7.2727
cbfb_chip,power_mw,66.699
cbfb_chip,setup_slack_ns,0.335985
cbfb_chip,synth_cells,56901
cbfb_chip,timed_endpoints,64339
cbfb_chip,wire_length_um,3.95795e+06
cbfb_chip-eco2,bench_kick_latency_cycles,64
cbfb_chip-eco2,bench_ramp_kick_latency_cycles,63.93
cbfb_chip-eco2,bench_update_cycles,237
cbfb_chip-eco2,cell_area_um2,1.22126e+06
cbfb_chip-eco2,core_area_um2,3.03386e+06
cbfb_chip-eco2,core_power_mw,36.8832
cbfb_chip-eco2,die_area_um2,6.07622e+06
cbfb_chip-eco2,excepted_endpoints,1279
cbfb_chip-eco2,exceptions,30
cbfb_chip-eco2,hold_slack_ns,0.036761
cbfb_chip-eco2,max_delays_ns,44.2727
cbfb_chip-eco2,period_ns,7.2727
cbfb_chip-eco2,power_mw,66.1193
cbfb_chip-eco2,setup_slack_ns,0.384728
cbfb_chip-eco2,synth_cells,55157
cbfb_chip-eco2,timed_endpoints,63982
cbfb_chip-eco2,wire_length_um,4.08864e+06
