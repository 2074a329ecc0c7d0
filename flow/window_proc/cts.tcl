source flow/common/kit.tcl
source flow/common/reports.tcl
source flow/common/clock.tcl
source flow/common/scan.tcl
source flow/common/ports.tcl
source flow/window_proc/settings.tcl

set layout_dir build/$design
if {[info exists ::env(LAYOUT_DIR)]} {
  set layout_dir $::env(LAYOUT_DIR)
}
set stage_dir $layout_dir/cts
file mkdir $stage_dir
pin_threads

open_stage_corners $layout_dir/place/$design.odb $macro_masters $macro_masters $func_sdc
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5
set block [ord::get_db_block]

# MACRO CLOCK PINS
take_macro_clocks $macro_masters

# CLOCK TREE
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_buffer $clock_leaf_buffer -no_inverters -max_skew $clock_max_skew
estimate_parasitics -placement

# MACRO CLOCK TAPS
hang_macro_clocks $macro_clock_lag $macro_tap_longest $macro_tap_buffer

# LINK BANKS
set west_bank [port_register_pins [get_ports [lmap prefix [dict get $pin_sides west] {string cat $prefix *}]]]
set east_bank [port_register_pins [get_ports [lmap prefix [dict get $pin_sides east] {string cat $prefix *}]]]
foreach scene {slow fast} {
  foreach {label bank} [list west $west_bank east $east_bank] {
    lassign [arrival_spread $bank $scene] mean low high
    puts [format "cts: %s link bank at %s, %d registers, mean %.1f ps, %.1f to %.1f" $label $scene [llength $bank] $mean $low $high]
  }
}

# PORT BUFFERS
buffer_logic_inputs $port_buffer {clk ring_clk}
split_scan_root $scan_enable $scan_root_buffer

# TIMING REPAIR
# The port budgets count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $func_sdc
estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_latency -digits 1

set before [llength [$block getInsts]]
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
set setup_cells [expr {[llength [$block getInsts]] - $before}]

# HOLD REPAIR
set misses [dict create macro 0 scan 0 port 0 other 0]
foreach path [find_timing_paths -path_delay min -scene fast -slack_max $hold_margin -group_path_count 100000 -endpoint_path_count 1] {
  set end [get_full_name [get_property $path endpoint]]
  set iterm [$block findITerm $end]
  if {$iterm eq "NULL"} {
    dict incr misses port
  } elseif {[[[$iterm getInst] getMaster] isBlock]} {
    dict incr misses macro
  } elseif {[[$iterm getMTerm] getName] eq "SI"} {
    dict incr misses scan
  } else {
    dict incr misses other
  }
}
puts "cts: hold ends under the margin at fast before repair: $misses"

set before [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin
set hold_buffers [expr {[llength [$block getInsts]] - $before}]

detailed_placement
global_connect
check_placement

write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def

# REPORTS
source flow/window_proc/paths.tcl
estimate_parasitics -placement
report_stage $stage_dir $path_groups
set stream [open $stage_dir/summary.rpt a]
foreach scene {slow fast} {
  puts $stream [format "%-28s %8.1f ps  tns %.1f" "setup at $scene" [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene]]
  puts $stream [format "%-28s %8.1f ps  tns %.1f" "hold at $scene" [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
  foreach {label bank} [list west $west_bank east $east_bank] {
    lassign [arrival_spread $bank $scene] mean low high
    puts $stream [format "%-28s %8.1f ps  %.1f to %.1f" "$label link bank at $scene" $mean $low $high]
  }
  dict for {name count} $tap_counts {
    puts $stream [format "%-28s %8.1f ps  %s, %d stages" "macro lag at $scene" [macro_lag $name $scene] $name $count]
  }
}
puts $stream [format "%-28s %8d" "cells added by setup repair" $setup_cells]
puts $stream [format "%-28s %8d" "hold buffers" $hold_buffers]
close $stream
report_clock_skew -digits 1 > $stage_dir/clock.rpt
report_clock_latency -digits 1 >> $stage_dir/clock.rpt
puts [exec cat $stage_dir/summary.rpt]
