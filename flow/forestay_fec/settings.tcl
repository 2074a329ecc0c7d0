set design forestay_fec
set netlist build/forestay_fec/synth/forestay_fec.v
set func_sdc flow/constraints/forestay_fec.func.sdc
set partition window_proc
set partition_dir build/window_proc/views
set block_lefs build/window_proc/views/window_proc.lef
set partition_views {SS slow TT typical FF fast}
set macro_masters {fakeregfile_128x64 fakeregfile_64x64}

# FLOORPLAN
# The row is about 4:1. The end stages are widened until the row reaches
# row_ratio and each is then rounded up to x_step, so with the partition
# 207.36 um tall a ratio of 4.0 gave a die of 915.84 x 228.42 um (209,196
# um2), over the specification's 208,500 um2; 3.98 gives 910.66 um (208,013
# um2), the end stages still wider than end_utilization needs.
set row_ratio 3.98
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
# The second column's pin edge must fall between two M5 tracks, as the first
# column's does. With an M5 track over its pins the router lands vias on
# them, which breaks the end-of-line rules against the banks' supply straps
# 24 nm away.
set input_column_gap 10.84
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
# The chip's M8 lines reach the M7 straps only every 50 um on each rail, so
# the straps carry the partitions' current along the row's height. The static
# drop was 8.1% at a pitch of 10.8 um and 3.4% at 2.7 um. The pitch is a 60th
# of the partitions' pitch, and 0.544 um is the widest strap that M7 allows.
set top_strap_pitch 2.736
set top_strap_width 0.544
set top_pair_spacing 0.072
set middle_pairs 1
set via_cut_pitch {0.078 0.078}
set memory_strap_width 0.12
set memory_pair_spacing 0.072
set memory_strap_pitch 1.35
set memory_pairs 3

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
# The top's groups hold two more NAND2 and NOR2 each, since a change of the
# sequencer's status logic maps mostly onto those.
set spare_counts {nand2 4 nor2 4 inv 2 buf 1 aoi22 1 oai22 1 xor2 1}
# The three groups nearest the ring node's registers each hold a flop on ring_clk.
set spare_extra_flops {ring_clk ring_clk ring_clk}

# SCAN
set scan_enable scan_en
set scan_chains {{16 clk} {17 clk} {18 ring_clk}}
set sync_first_stage *meta*
set scan_column 10.8
set scan_out_buffer BUFx2_ASAP7_75t_L
# The tree's buffers drive their halves across the row too: with a BUFx4 one
# net of the tree reached 0.331 ns of slew at SS once the spare flops had
# joined it, against the limit of 0.32 ns.
set scan_enable_buffer BUFx8_ASAP7_75t_L
set scan_enable_fanout 36

# PLACEMENT
set place_density 0.55

# CLOCK TREE
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx12_ASAP7_75t_L}
set clock_leaf_buffer BUFx12_ASAP7_75t_L
set gated_tree_library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120
set clock_max_skew 25
set trunk_y 3.24
set top_delay_buffer BUFx4_ASAP7_75t_L
set top_delay_longest 16
set top_balance_tolerance 12
set link_delay_longest 16
set link_repeater_spacing 100
# Spare flops whose centre lies above this height, in the channels' upper
# parts and the north strip, hang on the spare tap at the north strip, whose
# feed runs up the middle channel.
set spare_spine_above 200
set spare_spine_reach 6
set link_late_tolerance 5
set link_trim_buffers {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L}
# On routed wires a link tap's chain may take up to link_retrim_extra more
# stages, and a new chain must bring its worse offset link_retrim_gain (ps)
# nearer than the present one.
set link_retrim_extra 2
set link_retrim_gain 1
# The end stages' memories are clocked before the registers that feed them,
# like the partitions' macros: each chain hangs on a net one to four tree
# levels above the leaf nearest to its memory, with one to four stages, and
# aims 15 ps before the earliest register that feeds the pins its clock
# samples, at SS and at FF. A chain later than 3 ps before that register at
# either corner is kept only where no other is on time, since routing moves
# the chains by a few ps, and so is one that adds over 40 um of wire to the
# register tree that it hangs on. The stages stand evenly along the line
# from the tree to the memory. Input bank 0 stands about 100 um west of the
# leaves that clock its read address registers, whose arrivals there differ
# by 35 ps; with three levels and three stages no chain was on time (+15.3
# ps at SS), nor with a fourth stage alone.
set macro_clock_lag -15
set macro_lag_ceiling -3
set macro_stub_limit 40
set macro_tap_levels 4
set macro_tap_longest 4
set macro_tap_buffer BUFx2_ASAP7_75t_L

# TIMING REPAIR
set port_buffer BUFx2_ASAP7_75t_L
set scan_root_buffer BUFx12_ASAP7_75t_L
# A span buffer drives the net from its half's parent, which can cross half
# the row: with a BUFx4 one such net reached 0.323 ns of slew at SS against
# the limit of 0.32 ns once the spare flops had joined the tree.
set scan_span_buffer BUFx8_ASAP7_75t_L
set scan_span_limit 80
set reset_delay_buffer BUFx2_ASAP7_75t_R
set reset_delay_stages {rst_n 12 ring_rst_n 6}
set setup_margin 15
set hold_margin 10
# Ends under the hold margin get the kit's hold cells, sized up from the
# smallest, up to hold_depth cells an end; the general repair comes last at
# hold_repair_margin, and mends only ends that miss.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set hold_depth 2
set hold_repair_margin -0.1

# ROUTING
set route_adjustments {M2 0.3 M3 0.25 M4 0.2 M5 0.15 M6 0.1 M7 0.1}
set spine_layer M6
set reserve_adjustment 0.5
set input_bank_master fakeregfile_128x64
set pin_strip 1.08
set route_congestion_iterations 200
set route_slew_margin 10
set route_setup_margin 10
set route_slack_allowance 10
set route_overflow_allowance 10
set route_threads 8
set routed_setup_margin 10
# After the repair on extracted wires, each end under wire_hold_margin gets a
# hold cell where its setup keeps wire_hold_setup_floor: the sign-off's
# extraction read the partition's hold up to 5.9 ps worse than the flow's.
set wire_hold_margin 6
set wire_hold_setup_floor 60
set fill_cells {}
foreach tag {R L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$tag
  }
}
