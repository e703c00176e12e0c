name,figure,value
nrc_slice,bench_pass_latency_cycles,2
nrc_slice,bench_readout_cycles,96
nrc_slice,cell_area_um2,4924.4
nrc_slice,core_area_um2,12859.6
nrc_slice,die_area_um2,12947
nrc_slice,excepted_endpoints,0
nrc_slice,exceptions,6
nrc_slice,hold_slack_ns,0.01187
nrc_slice,period_ns,0.941
nrc_slice,power_mw,30.803
nrc_slice,setup_slack_ns,0.027064
nrc_slice,synth_cells,34261
nrc_slice,timed_endpoints,32258
nrc_slice,wire_length_um,129469
nrc_top,bench_frame_cells,768
nrc_top,bench_frame_cycles,16384
nrc_top,bench_overlap_from_ns,17582
nrc_top,bench_overlap_to_ns,48418
nrc_top,bench_readout_cycles,768
nrc_top,cell_area_um2,7249.85
nrc_top,core_area_um2,164976
nrc_top,die_area_um2,165372
nrc_top,excepted_endpoints,15974
nrc_top,exceptions,32
nrc_top,hold_slack_ns,0.001604
nrc_top,max_delays_ns,10.941
nrc_top,period_ns,0.941
nrc_top,power_mw,264.182
nrc_top,readout_cycles_per_cell,1
nrc_top,setup_slack_ns,0.013571
nrc_top,synth_cells,28254
nrc_top,timed_endpoints,53218
nrc_top,wire_length_um,984436
