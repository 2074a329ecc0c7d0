# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The macros have a typical view only, so they carry twice the derate of the cells.
set macros [get_lib_cells {*/fakeregfile_64x64 */fakeram7_64x256}]
set_timing_derate -early -cell_delay 0.90 $macros
set_timing_derate -late -cell_delay 1.10 $macros

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs -no_clocks]
set_load 5 [all_outputs]

# The clock pins get a driver too, but a timing view written with this line counts the driver
# into every arc of the partition, so the views must be written without it.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [get_ports {clk ring_clk}]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# A link is a flop-to-flop path across a channel of at most 10 um. At FF the sending bank's
# flop changes its output 36 ps after its clock (clock to QN of SDFHx1). The output bank is
# clocked 5 ps after the partition's mean, so with the 5% early derate on that and on a
# 200 ps tree its outputs change about 36 ps after the mean. Less the 8 ps of hold
# uncertainty that the sender's own check adds and a margin, an output may change no earlier
# than 20 ps after the mean. The receiving bank is clocked at most 10 ps after the sending
# one, so an input changes no earlier than 20 + 8 - 10 ps after its own mean, rounded down
# to 15 ps.
set link_min_input 15
set link_min_output -20

# The sequencer, reset and ring ports meet the top's own registers, which the top clocks
# within 12 ps of the partitions' mean, so they keep 10 ps at an input and 20 ps at an output.
set top_min_input 10
set top_min_output -20

# WEST AND EAST LINKS
set link_inputs [get_ports -filter "direction == input" {fwd_in_* srv_rd_* srv_wb_* cpl_rd_*}]
set link_outputs [get_ports -filter "direction == output" {fwd_out_* srv_rd_* cpl_rd_* cpl_wb_*}]
set_input_delay {*}$core -max 600 $link_inputs
set_input_delay {*}$core -min $link_min_input $link_inputs
set_output_delay {*}$core -max 600 $link_outputs
set_output_delay {*}$core -min $link_min_output $link_outputs

# SEQUENCER AND CORE RESET
# The core reset leaves a register of the top's reset pipeline, so it is timed like the
# sequencer's signals.
set sequencer_inputs [get_ports {seq_* rst_n}]
set_input_delay {*}$core -max 600 $sequencer_inputs
set_input_delay {*}$core -min $top_min_input $sequencer_inputs

# RING
set ring_inputs [get_ports {ring_in_* ring_rst_n}]
set_input_delay {*}$ring -max 4000 $ring_inputs
set_input_delay {*}$ring -min $top_min_input $ring_inputs
set_output_delay {*}$ring -max 4000 [get_ports ring_out_*]
set_output_delay {*}$ring -min $top_min_output [get_ports ring_out_*]

# CROSSINGS
# Each first stage of a synchronizer gets its input within one clk period, which keeps the
# settling time of the pair whole. The paths are false for hold, since the sampling edge is
# arbitrary.
set synchronizers [get_pins {*u_apply.u_*_sync.meta*/D}]
set_max_delay 1000 -ignore_clock_latency -from [all_clocks] -to $synchronizers
set_false_path -hold -from [all_clocks] -to $synchronizers

# The snapshot stays unchanged from two clk edges before the pending and reload registers can
# take it until the acknowledge returns, so a bound of one clk period leaves a period to spare.
set snapshot [get_cells {*u_apply.snapshot*}]
set pending [get_pins {*u_apply.pending_values*/D *u_apply.reload_values*/D}]
set_max_delay 1000 -ignore_clock_latency -from $snapshot -to $pending
set_false_path -hold -from $snapshot -to $pending
