# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The register file macros have a typical view only, so they carry twice the derate of the cells.
set macros [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $macros
set_timing_derate -late -cell_delay 1.10 $macros

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# LLR INPUT
set llr_inputs [get_ports {llr_data* llr_valid llr_last}]
set_input_delay {*}$core -max 400 $llr_inputs
set_input_delay {*}$core -min 0 $llr_inputs
set_output_delay {*}$core -max 450 [get_ports llr_ready]
set_output_delay {*}$core -min 0 [get_ports llr_ready]

# DECODED OUTPUT
set dec_outputs [get_ports {dec_data* dec_valid dec_last}]
set_output_delay {*}$core -max 450 $dec_outputs
set_output_delay {*}$core -min 0 $dec_outputs
set_input_delay {*}$core -max 400 [get_ports dec_ready]
set_input_delay {*}$core -min 0 [get_ports dec_ready]

# RING
set_input_delay {*}$ring -max 4000 [get_ports ring_in_*]
set_input_delay {*}$ring -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring -max 4000 [get_ports ring_out_*]
set_output_delay {*}$ring -min 0 [get_ports ring_out_*]

# CROSSINGS
# Each first stage of a synchronizer gets its input within one clk period, which keeps the
# settling time of the pair whole. The paths are false for hold, since the sampling edge is
# arbitrary.
set synchronizers [get_pins {*u_apply.u_*_sync.meta*/D *u_status.u_*_sync.meta*/D}]
set_max_delay 1000 -ignore_clock_latency -from [all_clocks] -to $synchronizers
set_false_path -hold -from [all_clocks] -to $synchronizers

# The snapshot stays unchanged from two clk edges before the pending and reload registers can
# take it until the acknowledge returns, so a bound of one clk period leaves a period to spare.
set snapshot [get_cells {*u_apply.snapshot*}]
set pending [get_pins {*u_apply.pending_values*/D *u_apply.reload_values*/D}]
set_max_delay 1000 -ignore_clock_latency -from $snapshot -to $pending
set_false_path -hold -from $snapshot -to $pending

# The held status stays unchanged from two ring_clk edges before the readable status can
# take it until the acknowledge returns, so one clk period is far inside that.
set held_status [get_cells {*u_status.held_status*}]
set ring_status [get_pins {*u_status.ring_status*/D}]
set_max_delay 1000 -ignore_clock_latency -from $held_status -to $ring_status
set_false_path -hold -from $held_status -to $ring_status
