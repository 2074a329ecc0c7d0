source flow/common/kit.tcl
source eco/settings.tcl

# The revision's database for timing and the hand-off, read from its DEF.
read_kit_lefs [concat $macro_masters $block_lefs]
read_def build/forestay_fec_a1/final/forestay_fec_a1.def

# A database read from DEF takes the technology LEF's cut layers, which have no
# resistance, so its extraction would price every via at nothing, while the
# base's and the north revision's databases carry the platform's via
# resistance from their stages. The platform's RC settings are applied here as
# in those stages, after a cell library has set the units (kilohms), and each
# cut layer that they name must then hold its resistance in ohms.
read_kit_libs FF {}
use_kit_parasitics
set cut_count 0
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "CUT" && [$layer getResistance] > 0} {
    if {[$layer getResistance] < 1.0} {
      error "a1 database: cut layer [$layer getName] holds [$layer getResistance] ohms, not the platform's value"
    }
    incr cut_count
  }
}
if {$cut_count == 0} {
  error "a1 database: no cut layer took a resistance from the platform's RC settings"
}
puts "a1 database: via resistance on $cut_count cut layers"

file mkdir build/forestay_fec_a1/route
write_db build/forestay_fec_a1/route/forestay_fec_a1.odb
