add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The M6 straps continue the partitions' own, whose lowest VDD strap is read
# from the partition's supply pins (pdngen offsets count to a strap's centre
# from the core's edge), and stop at the partitions' edges. The M7
# straps run across the whole row.
set strap_centres {}
foreach mterm [$partition_master getMTerms] {
  if {[$mterm getName] ne "VDD"} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "M6"} {
        lappend strap_centres [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
  }
}
set strap_offset [format %.3f [expr {fmod($south_strip + [tcl::mathfunc::min {*}$strap_centres] - $core_margin, $strap_pitch)}]]
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer M7 -width $top_strap_width -spacing 0.256 -pitch $top_strap_pitch -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's own V6 arrays stand 34 nm apart where the rules want 45 nm.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $via_cut_pitch

# PARTITION GRID
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $partition \
  -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch $via_cut_pitch

# MEMORY GRID
define_pdn_grid -name memories -voltage_domains CORE -macro -cells $macro_masters \
  -orient $macro_orientations -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid memories -layers {M4 M5}

pdngen
