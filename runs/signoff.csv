name,figure,value
forestay_fec,bench_block_cycles,163
forestay_fec,cell_area_um2,3441.78
forestay_fec,coded_gbps,15.7055
forestay_fec,core_area_um2,205846
forestay_fec,die_area_um2,208308
forestay_fec,excepted_endpoints,224
forestay_fec,exceptions,12
forestay_fec,hold_slack_ns,0.008864
forestay_fec,max_delays_ns,1
forestay_fec,period_ns,1
forestay_fec,power_mw,715.521
forestay_fec,setup_slack_ns,0.056626
forestay_fec,synth_cells,16904
forestay_fec,timed_endpoints,28296
forestay_fec,wire_length_um,312034
forestay_fec_north,bench_block_cycles,163
forestay_fec_north,cell_area_um2,3535.82
forestay_fec_north,coded_gbps,15.7055
forestay_fec_north,core_area_um2,205846
forestay_fec_north,die_area_um2,208308
forestay_fec_north,excepted_endpoints,224
forestay_fec_north,exceptions,12
forestay_fec_north,hold_slack_ns,0.009309
forestay_fec_north,max_delays_ns,1
forestay_fec_north,period_ns,1
forestay_fec_north,power_mw,716.193
forestay_fec_north,setup_slack_ns,0.003504
forestay_fec_north,synth_cells,16904
forestay_fec_north,timed_endpoints,28296
forestay_fec_north,wire_length_um,330452
window_proc,bench_block_cycles,163
window_proc,cell_area_um2,12381.5
window_proc,core_area_um2,32094
window_proc,die_area_um2,32879.4
window_proc,excepted_endpoints,24
window_proc,exceptions,8
window_proc,hold_slack_ns,0.008413
window_proc,max_delays_ns,1
window_proc,period_ns,1
window_proc,power_mw,163.649
window_proc,setup_slack_ns,0.077821
window_proc,synth_cells,65126
window_proc,timed_endpoints,75596
window_proc,wire_length_um,833609
