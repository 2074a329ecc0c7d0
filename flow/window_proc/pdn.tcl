add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# MACRO GRIDS
# Every macro's supply pins are M4 straps across it. The register file banks
# get M5 straps of their own, three to a bank, because the one or two core
# straps over an 8.36 um bank left too few vias to its pins and to M6. Their
# grid has no halo, so that the core's straps still reach the rails of the rows
# beside each bank. The CSM, at 33 um wide, stays under the core's straps.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells [lindex $macro_masters 0] \
  -orient $macro_orientations -halo {0 0 0 0}
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.072 -pitch $bank_strap_pitch \
  -offset $bank_strap_offset
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}

define_pdn_grid -name csm -voltage_domains CORE -macro -cells [lindex $macro_masters 1] \
  -orient $macro_orientations -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid csm -layers {M4 M5}

pdngen
