source flow/forestay_fec/settings.tcl

set revision forestay_fec_north
set base_database build/forestay_fec/route/forestay_fec.odb
set revision_sdc eco/forestay_fec_north.func.sdc

# PINS
set north_ports {llr_valid llr_ready llr_last}
set north_bus llr_data
set north_under {u_proc0 u_proc1}
set north_layer M5
set north_pin_size {0.024 0.084}
set north_strap_clearance 0.096

# CAPTURE GATES
set capture_reach 20

# REPEATERS
# A BUFx4 every 60 um took 1.1 ps/um at SS and missed the LLR budget by 91 ps.
set repeater_cell BUFx12f_ASAP7_75t_L
set repeater_spacing 120
set repeater_prefix north_repeater

# SLEW
set slew_limit 320
set slew_rounds 3
# Fill within this reach of a cell that grows gives way to it.
set room_reach 2

# HOLD
# Global routes read the input ports' hold about 7 ps better than extraction.
set hold_reserve 12
set hold_cell BUFx2_ASAP7_75t_R
set hold_delay_rounds 5
set hold_delay_cost 40

# SETUP
set port_margin 5
set faster_vt {_R _L _L _SL}
set swap_limit 12
set setup_candidates 6

# COUNT
# The late change may add, resize or move at most this many top instances.
set eco_limit 800

# ROUTING
set route_threads 4

# FIRST METAL REVISION
# The patch's nets route on M2 to M4 and leave every layer above as it was.
set a1_signal_layers M2-M4
