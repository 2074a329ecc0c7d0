source flow/common/kit.tcl
source flow/common/reports.tcl
source flow/common/clock.tcl
source flow/common/scan.tcl
source flow/common/spares.tcl
source flow/common/ports.tcl
source flow/common/hold.tcl
source flow/forestay_fec/settings.tcl
source flow/forestay_fec/link_taps.tcl

set layout_dir build/$design
if {[info exists ::env(LAYOUT_DIR)]} {
  set layout_dir $::env(LAYOUT_DIR)
}
set stage_dir $layout_dir/cts
file mkdir $stage_dir
pin_threads

open_stage_corners $layout_dir/place/$design.odb [concat $macro_masters [list [view_of SS]]] \
  [concat $macro_masters [list [view_of FF]]] $func_sdc
set_routing_layers -signal $signal_layers -clock $clock_layers
hold_spares 0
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

# NORTH SPARE FLOPS
# The spare flops in the upper half of the die, nearly all in the north strip,
# hang on a tap of their own in that strip. On the top's register tree they
# drew that tree up the die, where no buffer stands over the partitions, and
# made it 247 ps later at SS (779 against 532 ps). The tap is fed by one
# buffer at the foot of the channel between processors 1 and 2, whose wire
# runs up the channel: the channel has no room for cells, so repeaters set
# along it were legalized into the south strip, where each added a stage and
# none shortened the wire. Being the longest branch, the spine leaves the
# trunk at the root's output, ahead of the middle node's buffer.
set spine_loads {}
foreach iterm [$top_tap getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [string match spare_g* [$inst getName]]} {
    set box [$inst getBBox]
    if {[ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]] > $spare_spine_above} {
      lappend spine_loads $iterm
    }
  }
}
set west_box [[$block findInst u_proc1] getBBox]
set east_box [[$block findInst u_proc2] getBBox]
set spine_x [expr {([$west_box xMax] + [$east_box xMin]) / 2}]
set spine_top [expr {[$west_box yMax] + [ord::microns_to_dbu $spare_spine_reach]}]
set feed [trunk_buffer clock_spare_spine_0 $root $spine_x]
set spine_tap [trunk_buffer clock_spare_tap $feed $spine_x]
[$block findInst clock_spare_tap] setLocation $spine_x $spine_top
set spine_flops [dict create]
foreach iterm $spine_loads {
  $iterm disconnect
  $iterm connect $spine_tap
  dict set spine_flops [[$iterm getInst] getName] 1
}
puts "cts: [llength $spine_loads] spare flops on clock_spare_tap, fed from the root by one buffer at the channel's foot"

# END-STAGE LINK BANKS
# The input stage's east link and the output stage's west link registers are
# clocked by their stages' clock gates. Each gate hangs on a tap of its own,
# fed from the middle node through repeaters every link_repeater_spacing
# along the south strip, and is delayed below until its registers are clocked
# with the partition's facing bank. Each tap is balanced on its link bank, the
# registers that face the partition.
# The output stage's framer registers (its FIFO, decoded data and row state)
# run on clk itself and stay on the top's register tree, so the east tap
# drives its gate only. Where the framer shared the tap's net, the builder
# hung the gate below a tree root near the south strip, and the bank's clock
# ran about 190 um down and back up: wire, whose delay changes less between
# SS and FF than the cells of the partition's tree that the bank faces.
set link_nets {}
dict for {tap_name entry} $link_taps {
  lassign $entry gate index
  set gate_inst [$block findInst $gate]
  set gate_box [$gate_inst getBBox]
  set gate_x [expr {([$gate_box xMin] + [$gate_box xMax]) / 2}]
  set feed $middle
  set step [expr {($gate_x > $middle_x ? 1 : -1) * [ord::microns_to_dbu $link_repeater_spacing]}]
  set count 0
  for {set x [expr {$middle_x + $step}]} {($gate_x - $x) * $step > 0} {set x [expr {$x + $step}]} {
    set feed [trunk_buffer ${tap_name}_repeater_$count $feed $x]
    incr count
  }
  set tap_net [trunk_buffer $tap_name $feed $gate_x]
  [$block findInst $tap_name] setLocation $gate_x [expr {([$gate_box yMin] + [$gate_box yMax]) / 2}]
  set clock_iterm [$gate_inst findITerm CLK]
  $clock_iterm disconnect
  $clock_iterm connect $tap_net
  lappend link_nets $tap_net
}

# The gated branches are built first, so that the tree above them sees
# their depth and clocks their gates that much earlier. They are built with
# gated_tree_library as the tree builder's library, which sets their slew aim
# at the registers from that library (32.6 ps, against 37.5 ps from all
# libraries); the builder still sizes their cells from every library. With the
# sharper aim the output stage's bank moved 12.5 ps between SS and FF against
# its partition's bank in the flat timing, where it moved 17.5 ps before, so
# the route stage's trim can bring it nearer to the partition at both corners.
set gated_nets {}
foreach net [concat [list $top_tap [$block findNet ring_clk]] $link_nets] {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^ICG} [[$inst getMaster] getName]]} {
      lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
    }
  }
}
clock_tree_synthesis -clk_nets $gated_nets -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -library $gated_tree_library -sink_clustering_buffer $clock_root_buffer -no_inverters -max_skew $clock_max_skew
# A link tap drives its gate only and needs no tree of its own.
set tree_nets [list [$top_tap getName] [$spine_tap getName] ring_clk]
clock_tree_synthesis -clk_nets $tree_nets -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_buffer $clock_root_buffer -no_inverters -max_skew $clock_max_skew
detailed_placement
estimate_parasitics -placement

# MACRO CLOCK TAPS
# The memories' chains hang on the register trees before any balance, so
# that the balance and the link trims below see their load.
hang_macro_clocks $macro_clock_lag $macro_lag_ceiling $macro_tap_longest $macro_tap_buffer $macro_tap_levels

# BALANCE
# A partition's registers are clocked its view's clock tree delay after its
# clock pin. Delay stages go ahead of whichever tap, the partitions' or the
# top's, is early, until the top's registers are clocked with the
# partitions' registers.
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
    set pin [get_pins u_proc$index/clk]
    lappend times [expr {[pin_arrival $pin $scene] + [view_tree_delay $corner [pin_slew $pin $scene]]}]
  }
  return $times
}



# Sizes one delay stage of a link tap for the smaller worst offset of the
# two corners, and returns the size and that offset.
proc trim_stage {tap_name stage pins index} {
  global block db link_trim_buffers
  set inst [$block findInst ${tap_name}_delay_$stage]
  $inst setDoNotTouch 0
  set best_master ""
  set best_offset ""
  foreach master $link_trim_buffers {
    $inst swapMaster [$db findMaster $master]
    estimate_parasitics -placement
    set worst [tcl::mathfunc::max {*}[lmap value [link_offsets $pins $index] {expr {abs($value)}}]]
    if {$best_offset eq "" || $worst < $best_offset} {
      set best_master $master
      set best_offset $worst
    }
  }
  $inst swapMaster [$db findMaster $best_master]
  $inst setDoNotTouch 1
  return [list $best_master $best_offset]
}



# The link taps' registers are balanced on their own below.
set link_pins [dict create]
dict for {tap_name entry} $link_taps {
  foreach pin [link_register_pins $tap_name [lindex $entry 0]] {
    dict set link_pins [get_full_name $pin] 1
  }
}
set top_pins {}
set spine_pins {}
foreach pin [clk_register_pins] {
  set name [get_full_name $pin]
  if {[dict exists $spine_flops [file dirname $name]]} {
    lappend spine_pins $pin
  } elseif {![dict exists $link_pins $name]} {
    lappend top_pins $pin
  }
}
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

# The spare tap takes delay stages while its flops are clocked early against
# the top's registers.
dict set delay_stages clock_spare_tap 0
while {[dict get $delay_stages clock_spare_tap] < $top_delay_longest} {
  lassign [arrival_spread $top_pins slow] top_mean
  lassign [arrival_spread $spine_pins slow] spine_mean spine_low spine_high
  puts [format "cts: clock_spare_tap, %d delay stages, spare flops %.1f ps (%.1f to %.1f), top registers %.1f ps" \
    [dict get $delay_stages clock_spare_tap] $spine_mean $spine_low $spine_high $top_mean]
  if {$spine_mean >= $top_mean - $top_balance_tolerance} {
    break
  }
  delay_tap clock_spare_tap [dict get $delay_stages clock_spare_tap]
  dict incr delay_stages clock_spare_tap
  detailed_placement
  estimate_parasitics -placement
}

# A link tap that is late at SS even without delay stages holds the rest of
# the tree back: the top's tap and the partitions' trunk take a stage each
# until no link tap is late.
while {[dict get $delay_stages clock_trunk_partitions] < $top_delay_longest} {
  set late 0
  dict for {tap_name entry} $link_taps {
    lassign $entry gate index
    if {[lindex [link_offsets [bank_pins $tap_name $gate] $index] 0] > $link_late_tolerance} {
      set late 1
    }
  }
  if {!$late} {
    break
  }
  foreach tap_name {clock_top_tap clock_trunk_partitions} {
    delay_tap $tap_name [dict get $delay_stages $tap_name]
    dict incr delay_stages $tap_name
  }
  detailed_placement
  estimate_parasitics -placement
}

# Whole delay stages go ahead of each link tap while they bring its registers
# nearer to the partition's at SS. The last stage's size is then chosen for
# the smaller of the two corners' offsets, since a stage is 15 to 25 ps.
dict for {tap_name entry} $link_taps {
  lassign $entry gate index
  set pins [bank_pins $tap_name $gate]
  dict set delay_stages $tap_name 0
  set offsets [link_offsets $pins $index]
  while {[dict get $delay_stages $tap_name] < $link_delay_longest} {
    delay_tap $tap_name [dict get $delay_stages $tap_name]
    dict incr delay_stages $tap_name
    detailed_placement
    estimate_parasitics -placement
    set next [link_offsets $pins $index]
    if {abs([lindex $next 0]) >= abs([lindex $offsets 0])} {
      break
    }
    set offsets $next
  }
  # The last stage is sized, or taken out and the one before it sized,
  # whichever leaves the smaller worst offset of the two corners.
  set stages [dict get $delay_stages $tap_name]
  lassign [trim_stage $tap_name [expr {$stages - 1}] $pins $index] with_master with_offset
  undelay_tap $tap_name $stages
  if {$stages > 1} {
    lassign [trim_stage $tap_name [expr {$stages - 2}] $pins $index] without_master without_offset
  } else {
    estimate_parasitics -placement
    set without_master none
    set without_offset [tcl::mathfunc::max {*}[lmap value [link_offsets $pins $index] {expr {abs($value)}}]]
  }
  if {$without_offset <= $with_offset} {
    dict incr delay_stages $tap_name -1
    set best_master $without_master
  } else {
    if {$stages > 1} {
      set previous [$block findInst ${tap_name}_delay_[expr {$stages - 2}]]
      $previous setDoNotTouch 0
      $previous swapMaster [$db findMaster $top_delay_buffer]
      $previous setDoNotTouch 1
    }
    delay_tap $tap_name [expr {$stages - 1}]
    set last [$block findInst ${tap_name}_delay_[expr {$stages - 1}]]
    $last setDoNotTouch 0
    $last swapMaster [$db findMaster $with_master]
    $last setDoNotTouch 1
    set best_master $with_master
  }
  detailed_placement
  estimate_parasitics -placement
  lassign [link_offsets $pins $index] slow_offset fast_offset
  puts [format "cts: %s, %d delay stages, last %s, registers %.1f ps at SS and %.1f ps at FF from u_proc%d's" \
    $tap_name [dict get $delay_stages $tap_name] $best_master $slow_offset $fast_offset $index]
}

# The balance and the link trims moved the trees that the chains hang on, so
# each chain is chosen again with the others held.
refine_macro_clocks $macro_clock_lag $macro_lag_ceiling $macro_tap_longest $macro_tap_buffer $macro_tap_levels
hold_spares 1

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

# HOLD CELLS
# Each end under the margin gets one of the kit's hold cells ahead of it,
# sized until it keeps the margin; the general repair then mends only what
# still misses, and pads no end that meets the margin.
set before [llength [$block getInsts]]
set tree_misses [hold_misses $hold_margin {}]
set tree_result [place_hold_cells [dict keys $tree_misses] $hold_margin $hold_cells $hold_depth $setup_margin end_hold \
  {estimate_parasitics -placement}]
puts "cts: [hold_cell_report {hold cells} $tree_misses $hold_margin $tree_result]"
repair_timing -hold -hold_margin $hold_repair_margin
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
  dict for {tap_name entry} $link_taps {
    lassign $entry gate index
    lassign [arrival_spread [bank_pins $tap_name $gate] $scene] mean low high
    puts $stream [format "%-28s %8.1f ps  %.1f to %.1f, u_proc%d's bank at %.1f" "$tap_name at $scene" $mean $low $high \
      $index [bank_latency $scene $corner $index]]
  }
  dict for {name count} $tap_counts {
    puts $stream [format "%-28s %8.1f ps  %s, %d levels up, %d stages" "macro lag at $scene" [entry_lag $name $scene] \
      $name [dict get $tap_levels $name] $count]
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
