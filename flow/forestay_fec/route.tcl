source flow/common/kit.tcl
source flow/common/reports.tcl
source flow/forestay_fec/settings.tcl

set layout_dir build/$design
if {[info exists ::env(LAYOUT_DIR)]} {
  set layout_dir $::env(LAYOUT_DIR)
}
set stage_dir $layout_dir/route
set global_dir $stage_dir/global
file mkdir $global_dir
pin_threads

set ::clock_tree_built 1
set views [lmap corner {SS FF} {string cat $partition_dir/${partition}_ [dict get $partition_views $corner] .lib}]
open_stage_corners $layout_dir/cts/$design.odb [concat $macro_masters [lindex $views 0]] \
  [concat $macro_masters [lindex $views 1]] $func_sdc
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5
set block [ord::get_db_block]

# GLOBAL ROUTE
dict for {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# The north strip and the spine bands over processors 0 and 1 are kept
# lightly used, as room for a late change.
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
foreach layer [dict keys $route_adjustments] {
  set_global_routing_region_adjustment [list 0 [expr {$die_height - $north_strip}] $die_width $die_height] \
    -layer $layer -adjustment $reserve_adjustment
}
set west_box [[$block findInst u_proc0] getBBox]
set east_box [[$block findInst u_proc1] getBBox]
set_global_routing_region_adjustment [list [ord::dbu_to_microns [$west_box xMin]] [ord::dbu_to_microns [$west_box yMin]] \
  [ord::dbu_to_microns [$east_box xMax]] [ord::dbu_to_microns [$east_box yMax]]] -layer $spine_layer -adjustment $reserve_adjustment

# The input banks' supply straps end 24 nm short of their pin edge, so a via
# that lands on a pin breaks the end-of-line rules against them. M5 is
# closed along the pin edges, which leads the router into the pins on M4
# itself.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $input_bank_master} {
    continue
  }
  set box [$inst getBBox]
  set edge [ord::dbu_to_microns [expr {[$inst getOrient] eq "MY" ? [$box xMax] : [$box xMin]}]]
  set_global_routing_region_adjustment [list [expr {$edge - $pin_strip}] [ord::dbu_to_microns [$box yMin]] \
    [expr {$edge + $pin_strip}] [ord::dbu_to_microns [$box yMax]]] -layer M5 -adjustment 0.95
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
set partitions [get_cells -filter "ref_name == $partition" $partition_pattern]
set path_groups [list \
  [list "from LLR inputs" [list -from [get_ports llr_*]]] \
  [list "to decoded outputs" [list -to [get_ports dec_*]]] \
  [list "into partitions" [list -to $partitions]] \
  [list "out of partitions" [list -from $partitions]]]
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

# REPAIR ON EXTRACTED WIRES
# The estimates on global routes read the input ports' hold up to 12 ps
# better than extraction does, so hold is mended once more on the wires.
repair_routed_timing -setup_margin $routed_setup_margin -hold_margin $routed_hold_margin \
  -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules] \
  -route_args [list -output_drc $stage_dir/drc.rpt]

# The repair's last routing can leave a few markers at the input banks' pins,
# which one more pass clears.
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
