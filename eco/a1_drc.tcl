source flow/common/kit.tcl
source eco/settings.tcl

# The router's own rule check of the spliced revision; the stage's rounds
# read its report for faults on the patch's nets.
read_kit_lefs [concat $macro_masters $block_lefs]
read_def $::env(DEF)
set_thread_count [expr {[info exists ::env(PNR_THREADS)] ? $::env(PNR_THREADS) : 4}]
drt::check_drc -output_file $::env(REPORT)
