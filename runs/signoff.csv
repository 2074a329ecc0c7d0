name,figure,value
forestay_fec,bench_block_cycles,163
forestay_fec,cell_area_um2,3309.75
forestay_fec,coded_gbps,15.7055
forestay_fec,core_area_um2,205846
forestay_fec,die_area_um2,208308
forestay_fec,excepted_endpoints,224
forestay_fec,exceptions,12
forestay_fec,hold_slack_ns,0.005112
forestay_fec,max_delays_ns,1
forestay_fec,period_ns,1
forestay_fec,power_mw,713.984
forestay_fec,setup_slack_ns,0.16298
forestay_fec,synth_cells,17139
forestay_fec,timed_endpoints,28296
forestay_fec,wire_length_um,310765
forestay_fec_north,bench_block_cycles,163
forestay_fec_north,cell_area_um2,3392.61
forestay_fec_north,coded_gbps,15.7055
forestay_fec_north,core_area_um2,205846
forestay_fec_north,die_area_um2,208308
forestay_fec_north,excepted_endpoints,224
forestay_fec_north,exceptions,12
forestay_fec_north,hold_slack_ns,0.005886
forestay_fec_north,max_delays_ns,1
forestay_fec_north,period_ns,1
forestay_fec_north,power_mw,714.607
forestay_fec_north,setup_slack_ns,0.06296
forestay_fec_north,synth_cells,17139
forestay_fec_north,timed_endpoints,28296
forestay_fec_north,wire_length_um,331725
window_proc,bench_block_cycles,163
window_proc,cell_area_um2,12196.4
window_proc,core_area_um2,32094
window_proc,die_area_um2,32879.4
window_proc,excepted_endpoints,24
window_proc,exceptions,8
window_proc,hold_slack_ns,0.002913
window_proc,max_delays_ns,1
window_proc,period_ns,1
window_proc,power_mw,163.304
window_proc,setup_slack_ns,0.037844
window_proc,synth_cells,65126
window_proc,timed_endpoints,75596
window_proc,wire_length_um,832425
