source flow/common/kit.tcl
source flow/common/reports.tcl
source flow/forestay_fec/settings.tcl

set layout_dir build/$design
if {[info exists ::env(LAYOUT_DIR)]} {
  set layout_dir $::env(LAYOUT_DIR)
}
set stage_dir $layout_dir/global_route
file mkdir $stage_dir
pin_threads

open_stage $layout_dir/place/$design.odb SS [concat $macro_masters [list $partition_dir/${partition}_[dict get $partition_views SS].lib]] $func_sdc
set_routing_layers -signal $signal_layers -clock $clock_layers

# GLOBAL ROUTE
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -allow_congestion -congestion_report_file $stage_dir/congestion.rpt -verbose

write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
write_guides $stage_dir/$design.guide

# REPORTS
set partitions [get_cells -filter "ref_name == $partition" $partition_pattern]
set path_groups [list \
  [list "from LLR inputs" [list -from [get_ports llr_*]]] \
  [list "to decoded outputs" [list -to [get_ports dec_*]]] \
  [list "into partitions" [list -to $partitions]] \
  [list "out of partitions" [list -from $partitions]]]
estimate_parasitics -global_routing
report_stage $stage_dir $path_groups
report_overflow $stage_dir
