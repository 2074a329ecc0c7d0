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
set bank_strap_pitch 2.7
set bank_strap_offset 1.32

# SPARE CELLS
# Groups reach 42 um in x plus y from their centre, which leaves 8 um of the
# 50 um bound for legalization and for a group's own spread.
set spare_reach 42
set spare_sample_step 5
set spare_clearance 6
set spare_cells {
  nand2 NAND2x1_ASAP7_75t_L nor2 NOR2x1_ASAP7_75t_L inv INVx1_ASAP7_75t_L buf BUFx2_ASAP7_75t_L
  aoi22 AOI22x1_ASAP7_75t_L oai22 OAI22x1_ASAP7_75t_L xor2 XOR2x1_ASAP7_75t_L dff SDFHx1_ASAP7_75t_L
  tielo TIELOx1_ASAP7_75t_L tiehi TIEHIx1_ASAP7_75t_L
}
set spare_counts {nand2 2 nor2 2 inv 2 buf 1 aoi22 1 oai22 1 xor2 1}
# The group nearest the ring node also holds a flop on clk and one on ring_clk.
set spare_extra_flops {{clk ring_clk}}

# SCAN
set scan_enable scan_en
set scan_chains {{0 clk} {1 clk} {2 clk} {3 ring_clk}}
set sync_first_stage *meta*
set scan_column 10.8
set scan_out_buffer BUFx2_ASAP7_75t_L
set scan_enable_buffer BUFx4_ASAP7_75t_L
set scan_enable_fanout 36
set scan_root_buffer BUFx12_ASAP7_75t_L
set scan_span_buffer BUFx8_ASAP7_75t_L
set scan_span_limit 100

# PLACEMENT
set place_density 0.62

# CLOCK TREE
set clock_gate u_gate.u_icg
set tap_buffer BUFx12_ASAP7_75t_L
# The output banks are clocked a little after the tiles, which saves hold
# buffers on every link. A lag of 10 ps pulled a partition's east bank 9 to
# 11 ps away from its west one.
set bank_lead 0
set bank_lag 7
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx12_ASAP7_75t_L}
set clock_leaf_buffer BUFx12_ASAP7_75t_L
set clock_max_skew 25
set tap_delay_buffer BUFx2_ASAP7_75t_L
set tap_stage_delay 16
set tap_delay_longest 16
set macro_clock_buffer BUFx12_ASAP7_75t_L
# A macro's clock buffer stands halfway from its clock pin to its tap.
set macro_buffer_fraction 0.5

# TIMING REPAIR
set port_buffer BUFx2_ASAP7_75t_L
set setup_margin 15
# Hold margins at FF: the tree stage's on placement estimates, global
# routing's on its own, each from the difference between that stage's
# estimate and the extracted slack at the same ends, so that global routing
# mends only ends that its wires made worse.
set tree_hold_margin 3
set hold_margin 2
# The general repair comes last at each stage, and mends only ends that miss.
set hold_repair_margin -0.1
# After detailed routing, on extracted wires, at FF and SS. The sign-off's own
# extraction read hold at the ends under 10 ps up to 5.9 ps worse than the
# stage's (1% of them by 4.0 ps or more), and failed two scan ends by 2.2 ps
# where the stage had kept 2 ps.
set wire_hold_margin 6
set wire_hold_setup_floor 60
# A link input needs 25 to 45 ps of hold delay at FF. Each gets one of the
# kit's hold cells, sized up from the smallest until its end keeps
# link_hold_aim (ps), above both margins, while it keeps
# link_hold_setup_floor (ps) of setup at SS. Every other end under a stage's
# margin then gets one, sized to the margin, while it keeps the stage's setup
# margin. An end that the largest cell leaves short gets another, up to
# hold_depth cells.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set link_hold_aim 10
set hold_depth 2
set link_hold_setup_floor 100
# The registers that drive link outputs.
set sending_register_vt R

# ROUTING
# Lower layers keep more in hand for pin access. M6 keeps least, because its
# spine bands are already taken out as obstructions.
set route_adjustments {M2 0.3 M3 0.25 M4 0.2 M5 0.15 M6 0.05}
set route_congestion_iterations 200
set route_slew_margin 10
set route_setup_margin 10
set route_slack_allowance 10
# Single-track overflows with free tracks left, which the router mends: 23 of
# them on the base of the mended handshake routed with no fault.
set route_overflow_allowance 30
set route_threads 8
# Fill goes by the threshold voltage of the neighbouring cells, so every flavour
# is offered.
set fill_cells {}
foreach tag {R L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$tag
  }
}
