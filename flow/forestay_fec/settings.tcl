set design forestay_fec
set netlist build/forestay_fec/synth/forestay_fec.v
set func_sdc flow/constraints/forestay_fec.func.sdc
set partition window_proc
set partition_dir build/window_proc/abstract
set block_lefs build/window_proc/abstract/window_proc.lef
set macro_masters {fakeregfile_128x64 fakeregfile_64x64}

# FLOORPLAN
set row_ratio 4.0
set core_margin 1.08
set south_strip 8.64
set north_strip 12.42
set channel 5.184
set x_step 1.728
set end_utilization 40
set top_layer M7
set signal_layers M2-M7
set clock_layers M4-M7

# MACROS
set macro_halo 2.16
set macro_orientations {R0 MY}
set partition_pattern u_proc*
set input_pattern *u_input*
set output_pattern *u_output*
set input_columns {3 2}
set input_west_gap 4.32
set input_column_gap 10.8
set capture_pattern *u_input*u_capture*
set capture_density 0.5

# PINS
set pin_corner_gap 2.16
set pin_sides {
  west {llr_}
  east {dec_}
  south {clk rst_n ring_ scan_ test_mode}
}
set pin_layers {west {M4} east {M4} south {M5}}

# POWER
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set strap_pitch 5.4
set top_strap_pitch 10.8
set top_strap_width 0.544
set via_cut_pitch {0.078 0.078}

# SCAN
set scan_enable scan_en
set scan_chains {{16 clk} {17 clk} {18 ring_clk}}
set sync_first_stage *meta*
set scan_column 10.8
set scan_out_buffer BUFx2_ASAP7_75t_L
set scan_enable_buffer BUFx4_ASAP7_75t_L
set scan_enable_fanout 36

# PLACEMENT
set place_density 0.55
