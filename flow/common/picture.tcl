source flow/common/kit.tcl
source flow/$::env(LEVEL)/settings.tcl

set lefs $macro_masters
if {[info exists block_lefs]} {
  lappend lefs {*}$block_lefs
}
read_kit_lefs $lefs
read_def $::env(DEF)

# Cells, macros, pins and blockages, without the supply wires.
set die [[ord::get_db_block] getDieArea]
set width [ord::dbu_to_microns [$die dx]]
save_image -resolution [expr {$width / 2400.0}] \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PNG)
