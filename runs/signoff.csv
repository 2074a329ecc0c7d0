name,figure,value
forestay_fec,bench_block_cycles,163
forestay_fec,cell_area_um2,3590.31
forestay_fec,coded_gbps,15.7055
forestay_fec,core_area_um2,205556
forestay_fec,die_area_um2,208012
forestay_fec,excepted_endpoints,248
forestay_fec,exceptions,12
forestay_fec,hold_slack_ns,0.006001
forestay_fec,max_delays_ns,1
forestay_fec,period_ns,1
forestay_fec,power_mw,714.861
forestay_fec,setup_slack_ns,0.137279
forestay_fec,synth_cells,16991
forestay_fec,timed_endpoints,28690
forestay_fec,wire_length_um,336576
forestay_fec_a1,bench_block_cycles,163
forestay_fec_a1,cell_area_um2,3677.59
forestay_fec_a1,coded_gbps,15.7055
forestay_fec_a1,core_area_um2,205556
forestay_fec_a1,die_area_um2,208012
forestay_fec_a1,excepted_endpoints,252
forestay_fec_a1,exceptions,16
forestay_fec_a1,hold_slack_ns,0.004886
forestay_fec_a1,max_delays_ns,1
forestay_fec_a1,period_ns,1
forestay_fec_a1,power_mw,715.507
forestay_fec_a1,setup_slack_ns,0.03484
forestay_fec_a1,synth_cells,17255
forestay_fec_a1,timed_endpoints,28696
forestay_fec_a1,wire_length_um,360336
forestay_fec_north,bench_block_cycles,163
forestay_fec_north,cell_area_um2,3704.56
forestay_fec_north,coded_gbps,15.7055
forestay_fec_north,core_area_um2,206729
forestay_fec_north,die_area_um2,209196
forestay_fec_north,excepted_endpoints,248
forestay_fec_north,exceptions,12
forestay_fec_north,hold_slack_ns,0.006001
forestay_fec_north,max_delays_ns,1
forestay_fec_north,period_ns,1
forestay_fec_north,power_mw,715.396
forestay_fec_north,setup_slack_ns,0.037192
forestay_fec_north,synth_cells,16991
forestay_fec_north,timed_endpoints,28690
forestay_fec_north,wire_length_um,356359
window_proc,bench_block_cycles,163
window_proc,cell_area_um2,12166.9
window_proc,core_area_um2,32178.6
window_proc,die_area_um2,32965.3
window_proc,excepted_endpoints,40
window_proc,exceptions,8
window_proc,hold_slack_ns,0.003456
window_proc,max_delays_ns,1
window_proc,period_ns,1
window_proc,power_mw,163.103
window_proc,setup_slack_ns,0.047883
window_proc,synth_cells,65188
window_proc,timed_endpoints,75736
window_proc,wire_length_um,834050
