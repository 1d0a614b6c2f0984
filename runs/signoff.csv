name,figure,value
rlc_channel,bench_cycles,44586
rlc_channel,bench_release_cycles,256
rlc_channel,cell_area_um2,3501.55
rlc_channel,core_area_um2,5667.54
rlc_channel,die_area_um2,6004.63
rlc_channel,excepted_endpoints,288
rlc_channel,exceptions,14
rlc_channel,hold_slack_ns,0.002839
rlc_channel,max_delays_ns,0.888888
rlc_channel,period_ns,0.888888
rlc_channel,power_mw,3.0965
rlc_channel,setup_slack_ns,0.047739
rlc_channel,synth_cells,24031
rlc_channel,timed_endpoints,17740
rlc_channel,wire_length_um,163943
