source flow/common/kit.tcl
source flow/common/reports.tcl
source flow/window_proc/settings.tcl

set layout_dir build/$design
if {[info exists ::env(LAYOUT_DIR)]} {
  set layout_dir $::env(LAYOUT_DIR)
}
set stage_dir $layout_dir/route
set global_dir $stage_dir/global
file mkdir $global_dir
pin_threads

set ::clock_tree_built 1
open_stage_corners $layout_dir/cts/$design.odb $macro_masters $macro_masters $func_sdc
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5
set block [ord::get_db_block]

# GLOBAL ROUTE
dict for {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_iterations $route_congestion_iterations -congestion_report_file $global_dir/congestion.rpt -verbose
estimate_parasitics -global_routing

# REPAIR ON GLOBAL ROUTES
# Slews are held a margin below their limits, since extraction reads a few
# long nets slower than the estimate.
global_route -start_incremental
set before [llength [$block getInsts]]
repair_design -slew_margin $route_slew_margin
repair_timing -setup -setup_margin $route_setup_margin -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
set repair_cells [expr {[llength [$block getInsts]] - $before}]
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

write_db $global_dir/$design.odb
source flow/window_proc/paths.tcl
report_stage $global_dir $path_groups
report_overflow $global_dir
set stream [open $global_dir/summary.rpt a]
foreach scene {slow fast} {
  puts $stream [format "%-28s %8.1f ps  tns %.1f" "setup at $scene" [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene]]
  puts $stream [format "%-28s %8.1f ps  tns %.1f" "hold at $scene" [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
}
puts $stream [format "%-28s %8d" "cells added by repair" $repair_cells]
close $stream
puts [exec cat $global_dir/summary.rpt]

# The detailed route runs only from a global route that nearly meets timing
# and leaves at most a few single-track overflows, all with free tracks left,
# since the router cannot mend more.
set overflow 0
if {[file exists $global_dir/congestion.rpt]} {
  set stream [open $global_dir/congestion.rpt]
  set overflow [regexp -all {congestion:\d+} [read $stream]]
  close $stream
}
if {$overflow > $route_overflow_allowance || [worst_slack -max] < -$route_slack_allowance || [worst_slack -min] < -$route_slack_allowance} {
  error "route: global route ends with $overflow overflowing gcells, setup [worst_slack -max] ps, hold [worst_slack -min] ps"
}

# DETAILED ROUTE
set_thread_count $route_threads
detailed_route -output_drc $stage_dir/drc.rpt -verbose 1
pin_threads

# FILL
filler_placement $fill_cells
global_connect
check_placement

# NAMES
# The netlist readers of the sign-off refuse a net that shares its name with
# an instance, so such nets take a suffix.
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_out"
  }
}

write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def

# REPORTS
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_stage $stage_dir $path_groups
set stream [open $stage_dir/summary.rpt a]
foreach scene {slow fast} {
  puts $stream [format "%-28s %8.1f ps  tns %.1f" "setup at $scene" [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene]]
  puts $stream [format "%-28s %8.1f ps  tns %.1f" "hold at $scene" [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
}
close $stream
puts [exec cat $stage_dir/summary.rpt]
