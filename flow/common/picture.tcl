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
set pixels 2400
if {[info exists ::env(PIXELS)]} {
  set pixels $::env(PIXELS)
}
save_image -resolution [expr {$width / double($pixels)}] \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PNG)
