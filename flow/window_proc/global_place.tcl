source flow/common/kit.tcl
source flow/common/scan.tcl
source flow/common/spares.tcl
source flow/window_proc/settings.tcl

set layout_dir build/$design
if {[info exists ::env(LAYOUT_DIR)]} {
  set layout_dir $::env(LAYOUT_DIR)
}
set stage_dir $layout_dir/global_place
file mkdir $stage_dir
pin_threads

open_stage $layout_dir/floorplan/$design.odb SS $macro_masters $func_sdc
set_routing_layers -signal $signal_layers -clock $clock_layers

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# SCAN STITCH
stitch_scan_chains $scan_chains $sync_first_stage $scan_column $scan_out_buffer
buffer_tree $scan_enable $scan_enable_fanout $scan_enable_buffer

# SPARE CELLS
# The spare flops run on the decode clock, behind the unit's clock gate.
set decode_clock [[[[[ord::get_db_block] findInst $clock_gate] findITerm GCLK] getNet] getName]
insert_spare_groups $spare_reach $spare_sample_step $spare_clearance $spare_cells $spare_counts $decode_clock ring_clk $spare_extra_flops
join_spare_flops 0
hold_spares 1
global_connect

write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def

# LANDING CHECKS
source flow/common/landing_checks.tcl
check_constraints $func_sdc
check_macros
check_supplies {VDD VSS}
