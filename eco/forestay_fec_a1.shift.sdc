# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Shift mode holds both test controls high, as the tester does while the chains shift.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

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
# As in functional mode, the revision's budgets replace the shared ones.
set_input_delay {*}$core -max 500 $llr_inputs
set_output_delay {*}$core -max 550 [get_ports llr_ready]
set_output_delay {*}$core -max 550 $dec_outputs
set_input_delay {*}$core -max 500 [get_ports dec_ready]

# RESET PINS
# The tester drives both resets on the shift clocks, and test mode passes them by the
# synchronizers, so they are timed as plain inputs.
set_input_delay {*}$core -max 4000 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_input_delay {*}$ring -max 4000 [get_ports ring_rst_n]
set_input_delay {*}$ring -min 0 [get_ports ring_rst_n]

# SCAN
# Chain 4p + 3 of processor p and chain 18 of the top are on ring_clk, the others on clk.
set ring_chains {3 7 11 15 18}
for {set chain 0} {$chain < 19} {incr chain} {
  set clock [expr {$chain in $ring_chains ? $ring : $core}]
  set_input_delay {*}$clock -max 4000 [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$clock -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$clock -max 4000 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$clock -min 0 [get_ports "scan_out\[$chain\]"]
}
