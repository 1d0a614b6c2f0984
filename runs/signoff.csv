name,figure,value
finback_rlc,bench_cycles,44618
finback_rlc,bench_release_cycles,256
finback_rlc,cell_area_um2,4619.8
finback_rlc,core_area_um2,134905
finback_rlc,die_area_um2,136712
finback_rlc,excepted_endpoints,68
finback_rlc,exceptions,7
finback_rlc,hold_slack_ns,-0.064461
finback_rlc,max_delays_ns,0.888888
finback_rlc,period_ns,0.888888
finback_rlc,power_mw,56.4252
finback_rlc,setup_slack_ns,-0.030659
finback_rlc,synth_cells,24701
finback_rlc,timed_endpoints,39737
finback_rlc,wire_length_um,1.66348e+06
rlc_channel,bench_cycles,44618
rlc_channel,bench_release_cycles,256
rlc_channel,cell_area_um2,3586.04
rlc_channel,core_area_um2,5672.55
rlc_channel,die_area_um2,6009.76
rlc_channel,excepted_endpoints,288
rlc_channel,exceptions,14
rlc_channel,hold_slack_ns,0.004186
rlc_channel,max_delays_ns,0.888888
rlc_channel,period_ns,0.888888
rlc_channel,power_mw,3.09049
rlc_channel,setup_slack_ns,0.02571
rlc_channel,synth_cells,24087
rlc_channel,timed_endpoints,17732
rlc_channel,wire_length_um,165549
