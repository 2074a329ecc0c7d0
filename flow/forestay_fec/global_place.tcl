source flow/common/kit.tcl
source flow/common/scan.tcl
source flow/common/spares.tcl
source flow/forestay_fec/settings.tcl

set layout_dir build/$design
if {[info exists ::env(LAYOUT_DIR)]} {
  set layout_dir $::env(LAYOUT_DIR)
}
set stage_dir $layout_dir/global_place
file mkdir $stage_dir
pin_threads

open_stage $layout_dir/floorplan/$design.odb SS [concat $macro_masters [list $partition_dir/${partition}_[dict get $partition_views SS].lib]] $func_sdc
set_routing_layers -signal $signal_layers -clock $clock_layers

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# SCAN STITCH
stitch_scan_chains $scan_chains $sync_first_stage $scan_column $scan_out_buffer
buffer_tree $scan_enable $scan_enable_fanout $scan_enable_buffer

# SPARE CELLS
# The spare flops run on clk itself, which the top's register tree serves, and
# near the ring node on ring_clk.
insert_spare_groups $spare_reach $spare_sample_step $spare_clearance $spare_cells $spare_counts clk ring_clk $spare_extra_flops
join_spare_flops 1
hold_spares 1
global_connect

write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
