source flow/common/kit.tcl
source flow/common/reports.tcl
source flow/common/spares.tcl
source flow/window_proc/settings.tcl

set layout_dir build/$design
if {[info exists ::env(LAYOUT_DIR)]} {
  set layout_dir $::env(LAYOUT_DIR)
}
set stage_dir $layout_dir/place
file mkdir $stage_dir
pin_threads

open_stage $layout_dir/global_place/$design.odb SS $macro_masters $func_sdc
set_routing_layers -signal $signal_layers -clock $clock_layers

# REPAIR AND LEGALIZATION
estimate_parasitics -placement
repair_design
detailed_placement
fix_spares
global_connect
check_placement

write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def

# REPORTS
source flow/window_proc/paths.tcl
estimate_parasitics -placement
report_stage $stage_dir $path_groups
