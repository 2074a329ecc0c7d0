source flow/common/kit.tcl
source flow/common/reports.tcl
source flow/common/spares.tcl
source flow/forestay_fec/settings.tcl

set layout_dir build/$design
if {[info exists ::env(LAYOUT_DIR)]} {
  set layout_dir $::env(LAYOUT_DIR)
}
set stage_dir $layout_dir/place
file mkdir $stage_dir
pin_threads

open_stage $layout_dir/global_place/$design.odb SS [concat $macro_masters [list $partition_dir/${partition}_[dict get $partition_views SS].lib]] $func_sdc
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
set partitions [get_cells -filter "ref_name == $partition" $partition_pattern]
set path_groups [list \
  [list "from LLR inputs" [list -from [get_ports llr_*]]] \
  [list "to decoded outputs" [list -to [get_ports dec_*]]] \
  [list "into partitions" [list -to $partitions]] \
  [list "out of partitions" [list -from $partitions]]]
estimate_parasitics -placement
report_stage $stage_dir $path_groups
