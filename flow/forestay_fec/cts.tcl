source flow/common/kit.tcl
source flow/common/reports.tcl
source flow/common/clock.tcl
source flow/common/scan.tcl
source flow/common/ports.tcl
source flow/forestay_fec/settings.tcl

set layout_dir build/$design
if {[info exists ::env(LAYOUT_DIR)]} {
  set layout_dir $::env(LAYOUT_DIR)
}
set stage_dir $layout_dir/cts
file mkdir $stage_dir
pin_threads

proc view_of {corner} {
  global partition partition_dir partition_views
  return $partition_dir/${partition}_[dict get $partition_views $corner].lib
}
open_stage_corners $layout_dir/place/$design.odb [concat $macro_masters [list [view_of SS]]] \
  [concat $macro_masters [list [view_of FF]]] $func_sdc
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5
set block [ord::get_db_block]
set db [ord::get_db]

# MACRO CLOCK PINS
take_macro_clocks $macro_masters

# CLOCK TRUNK
# The trunk runs along the south strip from the clock port to a node midway
# along the row. From there one branch feeds the node between processors 0
# and 1 and another the node between processors 2 and 3, so that every pair
# of neighbours sees the same wire and cells up to its clock pins.
set clock_net [$block findNet clk]
set partition_pins {}
foreach index {0 1 2 3} {
  set iterm [[$block findInst u_proc$index] findITerm clk]
  lappend partition_pins $iterm
  $iterm disconnect
}
proc pin_x {iterm} {
  set box [$iterm getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}
proc trunk_buffer {name input x} {
  global block db clock_root_buffer trunk_y
  set inst [odb::dbInst_create $block [$db findMaster $clock_root_buffer] $name]
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {round($x)}] [ord::microns_to_dbu $trunk_y]
  $inst setPlacementStatus PLACED
  $inst setDoNotTouch 1
  return $net
}
lassign [lmap iterm $partition_pins {pin_x $iterm}] x0 x1 x2 x3
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set middle_x [expr {($x1 + $x2) / 2}]

set loads {}
foreach iterm [$clock_net getITerms] {
  lappend loads $iterm
}
set root [trunk_buffer clock_trunk_root $clock_net $port_x]
set middle [trunk_buffer clock_trunk_middle $root $middle_x]
set partition_trunk [trunk_buffer clock_trunk_partitions $middle $middle_x]
set west [trunk_buffer clock_trunk_west [trunk_buffer clock_trunk_west_repeater $partition_trunk $x1] [expr {($x0 + $x1) / 2}]]
set east [trunk_buffer clock_trunk_east [trunk_buffer clock_trunk_east_repeater $partition_trunk $x2] [expr {($x2 + $x3) / 2}]]
[lindex $partition_pins 0] connect $west
[lindex $partition_pins 1] connect $west
[lindex $partition_pins 2] connect $east
[lindex $partition_pins 3] connect $east

# TOP REGISTERS
# The top's own registers hang on a tap of their own at the middle node.
set top_tap [trunk_buffer clock_top_tap $middle $middle_x]
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $top_tap
}

# The gated branches are built first, so that the tree above them sees
# their depth and clocks their gates that much earlier.
set gated_nets {}
foreach net [list $top_tap [$block findNet ring_clk]] {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^ICG} [[$inst getMaster] getName]]} {
      lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
    }
  }
}
clock_tree_synthesis -clk_nets $gated_nets -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_buffer $clock_root_buffer -no_inverters -max_skew $clock_max_skew
clock_tree_synthesis -clk_nets [list [$top_tap getName] ring_clk] -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_buffer $clock_root_buffer -no_inverters -max_skew $clock_max_skew
detailed_placement
estimate_parasitics -placement

# BALANCE
# A partition's registers are clocked its view's clock tree delay after its
# clock pin. Delay stages go ahead of whichever tap, the partitions' or the
# top's, is early, until the top's registers are clocked with the
# partitions' registers.
proc view_latency {corner} {
  set stream [open [view_of $corner]]
  set text [read $stream]
  close $stream
  set times {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set at [string first "timing_type : $kind" $text]
    regexp {values\("([-0-9.]+)} [string range $text $at end] -> value
    lappend times $value
  }
  return [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]
}
proc clk_register_pins {} {
  set pins {}
  foreach pin [all_registers -clock_pins] {
    set iterm [[ord::get_db_block] findITerm [get_full_name $pin]]
    if {$iterm ne "NULL" && ![[[$iterm getInst] getMaster] isBlock] && [clock_port_of $iterm] eq "clk"} {
      lappend pins $pin
    }
  }
  return $pins
}
proc partition_latency {scene corner} {
  set times {}
  foreach index {0 1 2 3} {
    lappend times [expr {[pin_arrival [get_pins u_proc$index/clk] $scene] + [view_latency $corner]}]
  }
  return $times
}

# Puts a delay stage between a tap buffer and the net that feeds it.
proc delay_tap {tap_name stage} {
  global block db top_delay_buffer
  set tap [$block findInst $tap_name]
  set input [[$tap findITerm A] getNet]
  set delay [odb::dbInst_create $block [$db findMaster $top_delay_buffer] ${tap_name}_delay_$stage]
  set net [odb::dbNet_create $block ${tap_name}_delay_${stage}_out]
  $net setSigType CLOCK
  $tap setDoNotTouch 0
  [$tap findITerm A] disconnect
  [$delay findITerm A] connect $input
  [$delay findITerm Y] connect $net
  [$tap findITerm A] connect $net
  $tap setDoNotTouch 1
  set box [$tap getBBox]
  $delay setLocation [$box xMin] [$box yMin]
  $delay setPlacementStatus PLACED
  $delay setDoNotTouch 1
}

set top_pins [clk_register_pins]
set delay_stages {clock_top_tap 0 clock_trunk_partitions 0}
for {set stage 0} {$stage <= $top_delay_longest} {incr stage} {
  set partition_times [partition_latency slow SS]
  set partition_mean [expr {[tcl::mathop::+ {*}$partition_times] / 4.0}]
  lassign [arrival_spread $top_pins slow] top_mean top_low top_high
  puts [format "cts: delay stages %s, top registers %.1f ps (%.1f to %.1f), partitions %s" \
    $delay_stages $top_mean $top_low $top_high [lmap time $partition_times {format %.1f $time}]]
  if {abs($top_mean - $partition_mean) <= $top_balance_tolerance} {
    break
  }
  set early [expr {$top_mean < $partition_mean ? "clock_top_tap" : "clock_trunk_partitions"}]
  delay_tap $early [dict get $delay_stages $early]
  dict incr delay_stages $early
  detailed_placement
  estimate_parasitics -placement
}

# MACRO CLOCK TAPS
hang_macro_clocks $macro_clock_lag $macro_tap_longest $macro_tap_buffer

# PORT BUFFERS
buffer_logic_inputs $port_buffer {clk ring_clk}
buffer_logic_outputs $port_buffer
split_scan_root $scan_enable $scan_root_buffer
split_scan_spans $scan_enable $scan_span_buffer $scan_span_limit

# In shift mode the reset synchronizers' first stages take the reset pins
# with a hold check, which the functional constraints that the repair reads
# leave out. A fixed chain on each pin covers it.
dict for {port stages} $reset_delay_stages {
  delay_input $port $reset_delay_buffer $stages
}

# TIMING REPAIR
set ::clock_tree_built 1
read_sdc $func_sdc
estimate_parasitics -placement

set before [llength [$block getInsts]]
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
set setup_cells [expr {[llength [$block getInsts]] - $before}]

set before [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin
set hold_buffers [expr {[llength [$block getInsts]] - $before}]

detailed_placement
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
set stream [open $stage_dir/summary.rpt a]
foreach {scene corner} {slow SS fast FF} {
  puts $stream [format "%-28s %8.1f ps  tns %.1f" "setup at $scene" [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene]]
  puts $stream [format "%-28s %8.1f ps  tns %.1f" "hold at $scene" [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
  lassign [arrival_spread $top_pins $scene] mean low high
  puts $stream [format "%-28s %8.1f ps  %.1f to %.1f" "top registers at $scene" $mean $low $high]
  foreach index {0 1 2 3} time [partition_latency $scene $corner] {
    puts $stream [format "%-28s %8.1f ps  pin %.1f" "u_proc$index registers at $scene" $time [pin_arrival [get_pins u_proc$index/clk] $scene]]
  }
  dict for {name count} $tap_counts {
    puts $stream [format "%-28s %8.1f ps  %s, %d stages" "macro lag at $scene" [macro_lag $name $scene] $name $count]
  }
}
dict for {tap count} $delay_stages {
  puts $stream [format "%-28s %8d  %s" "delay stages" $count $tap]
}
puts $stream [format "%-28s %8d" "cells added by setup repair" $setup_cells]
puts $stream [format "%-28s %8d" "hold buffers" $hold_buffers]
close $stream
report_clock_skew -digits 1 > $stage_dir/clock.rpt
report_clock_latency -digits 1 >> $stage_dir/clock.rpt
puts [exec cat $stage_dir/summary.rpt]
