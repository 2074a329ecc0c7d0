name,figure,value
forestay_fec,bench_block_cycles,163
forestay_fec,cell_area_um2,3513.59
forestay_fec,coded_gbps,15.7055
forestay_fec,core_area_um2,205846
forestay_fec,die_area_um2,208308
forestay_fec,excepted_endpoints,224
forestay_fec,exceptions,12
forestay_fec,hold_slack_ns,0.00548
forestay_fec,max_delays_ns,1
forestay_fec,period_ns,1
forestay_fec,setup_slack_ns,0.067331
forestay_fec,synth_cells,16958
forestay_fec,timed_endpoints,28296
forestay_fec,wire_length_um,311108
window_proc,bench_block_cycles,163
window_proc,cell_area_um2,12766.9
window_proc,core_area_um2,32094
window_proc,die_area_um2,32879.4
window_proc,excepted_endpoints,24
window_proc,exceptions,8
window_proc,hold_slack_ns,0.008528
window_proc,max_delays_ns,1
window_proc,period_ns,1
window_proc,power_mw,160.471
window_proc,setup_slack_ns,0.064782
window_proc,synth_cells,65126
window_proc,timed_endpoints,75596
window_proc,wire_length_um,844963
