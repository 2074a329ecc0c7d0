source flow/common/kit.tcl
source flow/common/reports.tcl
source flow/common/clock.tcl
source flow/common/hold.tcl
source flow/common/estimates.tcl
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
set clock_files [save_clock_parasitics $global_dir/clock]
dict for {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_iterations $route_congestion_iterations -congestion_report_file $global_dir/congestion.rpt -verbose
estimate_routes $clock_files
# The port budgets count from the register whose clock arrives nearest the
# mean, chosen when the constraints are read, so they are read again once the
# stage's own wires are estimated.
read_sdc $func_sdc

# REPAIR ON GLOBAL ROUTES
# Slews are held a margin below their limits, since extraction reads a few
# long nets slower than the estimate. Ends that the global routes take under
# the hold margin get their hold cells ahead of the setup repair, which mends
# hold wherever it finds a miss, with buffers: the hold cell ahead of an end
# is sized up, or else one is placed. A second round mends what the setup
# repair took under the margin, and the general hold repair then mends only
# what still misses.
global_route -start_incremental
set before [llength [$block getInsts]]
repair_design -slew_margin $route_slew_margin
set link_prefixes [concat [dict get $pin_sides west] [dict get $pin_sides east]]
set route_misses [hold_misses $hold_margin $link_prefixes]
set hold_before [llength [$block getInsts]]
set route_result [place_hold_cells [dict keys $route_misses] $hold_margin $hold_cells $hold_depth $route_setup_margin route_hold [list estimate_routes $clock_files]]
set hold_cell_total [expr {[llength [$block getInsts]] - $hold_before}]
set route_hold_line [hold_cell_report "hold cells" $route_misses $hold_margin $route_result]
puts "route: $route_hold_line"
set link_outputs [get_ports -filter "direction == output" [lmap prefix $link_prefixes {string cat $prefix *}]]
keep_output_paths $link_outputs 1
repair_timing -setup -setup_margin $route_setup_margin -skip_pin_swap
keep_output_paths $link_outputs 0
set second_misses [hold_misses $hold_margin $link_prefixes]
set hold_before [llength [$block getInsts]]
set second_result [place_hold_cells [dict keys $second_misses] $hold_margin $hold_cells $hold_depth $route_setup_margin route_hold [list estimate_routes $clock_files]]
incr hold_cell_total [expr {[llength [$block getInsts]] - $hold_before}]
set second_line [hold_cell_report "hold cells after setup repair" $second_misses $hold_margin $second_result]
puts "route: $second_line"
set hold_before [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_repair_margin
set repair_buffers [expr {[llength [$block getInsts]] - $hold_before}]
set repair_cells [expr {[llength [$block getInsts]] - $before}]
puts "route: $hold_cell_total hold cells and $repair_buffers repair buffers for hold"
detailed_placement
global_route -end_incremental
estimate_routes $clock_files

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
puts $stream [format "%-28s %8d" "hold cells" $hold_cell_total]
puts $stream [format "%-28s %8d" "hold repair buffers" $repair_buffers]
puts $stream [format "%-28s %8s" "hold cells by name" [hold_cell_counts]]
puts $stream $route_hold_line
puts $stream $second_line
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

# HOLD ON EXTRACTED WIRES
# The estimates before routing read a few ends' hold up to 10 ps better than
# extraction does, most of them scan inputs of the output banks.
set wire_hold_line [wire_hold_cells $wire_hold_margin $wire_hold_setup_floor $link_prefixes [lindex $hold_cells 0] \
  $func_sdc $stage_dir/drc.rpt $route_threads]
puts "route: $wire_hold_line"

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
read_sdc $func_sdc
report_stage $stage_dir $path_groups
set stream [open $stage_dir/summary.rpt a]
foreach scene {slow fast} {
  puts $stream [format "%-28s %8.1f ps  tns %.1f" "setup at $scene" [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene]]
  puts $stream [format "%-28s %8.1f ps  tns %.1f" "hold at $scene" [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
}
puts $stream [format "%-28s %8s" "hold cells by name" [hold_cell_counts]]
puts $stream $wire_hold_line
close $stream
puts [exec cat $stage_dir/summary.rpt]
