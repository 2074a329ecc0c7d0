name,figure,value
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
