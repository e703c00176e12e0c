name,figure,value
nrc_slice,bench_pass_latency_cycles,2
nrc_slice,bench_readout_cycles,96
nrc_slice,cell_area_um2,4917.53
nrc_slice,core_area_um2,12859.6
nrc_slice,die_area_um2,12947
nrc_slice,excepted_endpoints,0
nrc_slice,exceptions,8
nrc_slice,hold_slack_ns,0.011301
nrc_slice,period_ns,0.941
nrc_slice,power_mw,30.7457
nrc_slice,setup_slack_ns,0.021001
nrc_slice,synth_cells,34261
nrc_slice,timed_endpoints,27765
nrc_slice,wire_length_um,129809
