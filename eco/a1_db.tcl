source flow/common/kit.tcl
source eco/settings.tcl

# The revision's database for timing and the hand-off, read from its DEF.
read_kit_lefs [concat $macro_masters $block_lefs]
read_def build/forestay_fec_a1/final/forestay_fec_a1.def
file mkdir build/forestay_fec_a1/route
write_db build/forestay_fec_a1/route/forestay_fec_a1.odb
