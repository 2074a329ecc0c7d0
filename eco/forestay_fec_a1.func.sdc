# CLOCKS
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Functional mode holds both test controls low.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] .. flow constraints forestay_fec.shared.sdc]

# STATUS[4] HELD STATUS
# The revision's held and readable copies of unsat_seen are the spare flops
# that its patch took, which keep their spare names, so the shared bound on
# the held status names neither. They are bounded for the same reason.
set held_unsat [get_cells spare_g072_dff_1]
set ring_unsat [get_pins spare_g070_dff_2/D]
set_max_delay 1000 -ignore_clock_latency -from $held_unsat -to $ring_unsat
set_false_path -hold -from $held_unsat -to $ring_unsat

# CORE PORT BUDGETS
# The north revision gives every core port 100 ps more outside the engine. These lines
# replace the shared budgets, since a delay set again without -add_delay takes the place
# of the one before it.
set_input_delay {*}$core -max 500 $llr_inputs
set_output_delay {*}$core -max 550 [get_ports llr_ready]
set_output_delay {*}$core -max 550 $dec_outputs
set_input_delay {*}$core -max 500 [get_ports dec_ready]

# RESET PINS
# Both resets are asynchronous at the pins and reach only the first stage of their reset
# synchronizer, so they are bounded like a crossing and have no hold check.
set reset_pins [get_ports {rst_n ring_rst_n}]
set reset_synchronizers [get_pins {*u_reset.u_core_sync.meta*/D *u_reset.u_ring_sync.meta*/D}]
set_max_delay 1000 -ignore_clock_latency -from $reset_pins -to $reset_synchronizers
set_false_path -hold -from $reset_pins -to $reset_synchronizers

# SCAN
# Chain 4p + 3 of processor p and chain 18 of the top are on ring_clk, the others on clk.
set ring_chains {3 7 11 15 18}
for {set chain 0} {$chain < 19} {incr chain} {
  set clock [expr {$chain in $ring_chains ? $ring : $core}]
  set_input_delay {*}$clock -max 400 [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$clock -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$clock -max 450 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$clock -min 0 [get_ports "scan_out\[$chain\]"]
}
