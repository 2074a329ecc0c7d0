set design window_proc
set netlist build/window_proc/synth/window_proc.v
set func_sdc flow/constraints/window_proc.func.sdc
set macro_masters {fakeregfile_64x64 fakeram7_64x256}

# FLOORPLAN
set utilization 46
set utilization_growth 14
set aspect_ratio 1.3
set core_margin 1.08
set width_step 1.728
set height_step 0.54
set top_layer M6
set signal_layers M2-M6
set clock_layers M4-M6

# MACROS
set arrangement outward
set macro_halo 2.16
set macro_orientations {R0 MY}
set macro_y_step 2.16
set pm_pattern *u_pm*
set fifo_pattern *u_fifo*
set csm_pattern *u_csm*
set west_strip 15.12
set east_strip 17.28
set pm_channel 15.12
set csm_y 2.16

# TOP SPINE
set spine_layer M6
set spine_share 0.333

# PINS
set link_layers {M4 M6}
set pin_depth 0.24
set pin_corner_gap 2.16
set pin_sides {
  west {fwd_in_ srv_rd_ srv_wb_}
  east {fwd_out_ cpl_rd_ cpl_wb_}
  south {clk rst_n ring_ seq_ scan_ test_mode}
}
set pin_layers {west {M4 M6} east {M4 M6} south {M5}}
set mirrored_pins {fwd_in_ fwd_out_ srv_rd_ cpl_rd_ srv_wb_ cpl_wb_}

# POWER
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set strap_pitch 5.4

# SCAN
set scan_enable scan_en
set scan_chains {{0 clk} {1 clk} {2 clk} {3 ring_clk}}
set sync_first_stage *meta*
set scan_column 10.8
set scan_out_buffer BUFx2_ASAP7_75t_L
set scan_enable_buffer BUFx4_ASAP7_75t_L
set scan_enable_fanout 36

# PLACEMENT
set place_density 0.62
