source flow/common/kit.tcl
source flow/common/reports.tcl
source flow/common/clock.tcl
source flow/common/scan.tcl
source flow/common/spares.tcl
source flow/common/ports.tcl
source flow/common/hold.tcl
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
hold_spares 0
set_wire_rc -clock -layer M5
set block [ord::get_db_block]

set db [ord::get_db]

# MACRO CLOCK PINS
take_macro_clocks $macro_masters

# CLOCK BUFFERS
proc clock_buffer {name master input x y} {
  global block db
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  $inst setDoNotTouch 1
  return $net
}

proc inst_point {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# TAPS
# The core is cut into a 4 x 4 grid of tiles with a tap buffer at the centre
# of each. The west column of tiles holds the west link bank, the east column
# the east one. The tree builder joins the taps to the clock gate with a tree
# of its own, balanced over the 16 taps.
set gate [$block findInst $clock_gate]
set gated_net [[$gate findITerm GCLK] getNet]
set gated_loads {}
foreach iterm [$gated_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend gated_loads $iterm
    $iterm disconnect
  }
}
set core [$block getCoreArea]
set width [expr {[$core xMax] - [$core xMin]}]
set height [expr {[$core yMax] - [$core yMin]}]
set taps {}
for {set column 0} {$column < 4} {incr column} {
  for {set row 0} {$row < 4} {incr row} {
    set name clock_tap_${column}_$row
    clock_buffer $name $tap_buffer $gated_net \
      [expr {[$core xMin] + (2 * $column + 1) * $width / 8.0}] \
      [expr {[$core yMin] + (2 * $row + 1) * $height / 8.0}]
    lappend taps $name
  }
}
proc tap_of {x y} {
  global core width height
  set column [expr {min(3, max(0, int(4.0 * ($x - [$core xMin]) / $width)))}]
  set row [expr {min(3, max(0, int(4.0 * ($y - [$core yMin]) / $height)))}]
  return clock_tap_${column}_$row
}
proc tap_net {name} {
  return [[[[ord::get_db_block] findInst $name] findITerm Y] getNet]
}
# LINK BANK TAPS
# The registers that take link inputs get taps of their own, four along each
# edge, clocked bank_lead before the latest tile. Those that drive link
# outputs get four more, clocked bank_lag after it. A link path then gains
# their sum of hold across the channel, where each side's whole clock tree
# carries the 5% derate, and the facing banks stay that close.
set tap_offsets [dict create]
foreach tap $taps {
  dict set tap_offsets $tap 0
}
set bank_of [dict create]
foreach side {west east} {
  set ports [get_ports [lmap prefix [dict get $pin_sides $side] {string cat $prefix *}]]
  foreach {kind direction offset} [list in input [expr {-$bank_lead}] out output $bank_lag] {
    set groups [dict create]
    foreach pin [port_register_pins [get_ports -quiet -filter "direction == $direction" $ports]] {
      set iterm [$block findITerm [get_full_name $pin]]
      if {$iterm eq "NULL" || [dict exists $bank_of [$iterm getName]]} {
        continue
      }
      lassign [inst_point [$iterm getInst]] x y
      set row [expr {min(3, max(0, int(4.0 * ($y - [$core yMin]) / $height)))}]
      set name clock_bank_${kind}_${side}_$row
      dict set bank_of [$iterm getName] $name
      dict lappend groups $name [list $x $y]
    }
    dict for {name points} $groups {
      set bank_x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
      set bank_y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
      clock_buffer $name $tap_buffer $gated_net $bank_x $bank_y
      lappend taps $name
      dict set tap_offsets $name $offset
      puts "cts: $name, [llength $points] registers"
    }
  }
}

foreach iterm $gated_loads {
  if {[$iterm isInputSignal]} {
    if {[dict exists $bank_of [$iterm getName]]} {
      $iterm connect [tap_net [dict get $bank_of [$iterm getName]]]
    } else {
      lassign [inst_point [$iterm getInst]] x y
      $iterm connect [tap_net [tap_of $x $y]]
    }
  }
}

# The registers on clk itself share a tap ahead of the clock gate.
set clock_net [$block findNet clk]
set free_loads {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal] && [$iterm getInst] ne $gate} {
    lappend free_loads $iterm
  }
}
set free_x 0
set free_y 0
foreach iterm $free_loads {
  lassign [inst_point [$iterm getInst]] x y
  set free_x [expr {$free_x + $x}]
  set free_y [expr {$free_y + $y}]
  $iterm disconnect
}
set free_x [expr {$free_x / [llength $free_loads]}]
set free_y [expr {$free_y / [llength $free_loads]}]
set free_net [clock_buffer clock_tap_free $tap_buffer $clock_net $free_x $free_y]
foreach iterm $free_loads {
  $iterm connect $free_net
}
lappend taps clock_tap_free
dict set tap_offsets clock_tap_free 0
puts "cts: [llength $gated_loads] gated and [llength $free_loads] free clock loads on [llength $taps] taps"

# CLUSTER TREES
# The cluster trees below the taps come first, then the tree from the clock
# gate to the taps.
set tap_nets [lmap tap $taps {[tap_net $tap] getName}]
clock_tree_synthesis -clk_nets [concat $tap_nets ring_clk] -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_buffer $clock_leaf_buffer -no_inverters -max_skew $clock_max_skew
clock_tree_synthesis -clk_nets [list [$gated_net getName]] -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_buffer $clock_leaf_buffer -no_inverters -max_skew $clock_max_skew
detailed_placement
estimate_parasitics -placement

# BALANCE
# Delay stages go ahead of every tap whose registers are clocked early, until
# each tap's mean arrival is as near as a stage allows to the latest tap's,
# moved by the tap's own offset.
proc tap_pins {tap} {
  set block [ord::get_db_block]
  set below [dict create]
  foreach {name depth} [tree_nets_below [tap_net $tap]] {
    dict set below $name 1
  }
  set pins {}
  foreach pin [all_registers -clock_pins] {
    set iterm [$block findITerm [get_full_name $pin]]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [dict exists $below [[$iterm getNet] getName]]} {
      lappend pins $pin
    }
  }
  return $pins
}
proc delay_tap {tap stage} {
  global block db tap_delay_buffer
  set inst [$block findInst $tap]
  set input [[$inst findITerm A] getNet]
  set delay [odb::dbInst_create $block [$db findMaster $tap_delay_buffer] ${tap}_delay_$stage]
  set net [odb::dbNet_create $block ${tap}_delay_${stage}_out]
  $net setSigType CLOCK
  $inst setDoNotTouch 0
  [$inst findITerm A] disconnect
  [$delay findITerm A] connect $input
  [$delay findITerm Y] connect $net
  [$inst findITerm A] connect $net
  $inst setDoNotTouch 1
  set box [$inst getBBox]
  $delay setLocation [$box xMin] [$box yMin]
  $delay setPlacementStatus PLACED
  $delay setDoNotTouch 1
}
set tap_registers [dict create]
foreach tap $taps {
  dict set tap_registers $tap [tap_pins $tap]
}
set delay_stages [dict create]
foreach tap $taps {
  dict set delay_stages $tap 0
}
# Both corners count: a stage goes in where it brings the worse of the tap's
# two offsets from the targets nearer to zero.
proc tap_offsets_now {tap_registers targets} {
  global tap_offsets
  set offsets [dict create]
  dict for {tap pins} $tap_registers {
    set pair {}
    foreach scene {slow fast} {
      lappend pair [expr {[lindex [arrival_spread $pins $scene] 0] - [dict get $targets $scene] - [dict get $tap_offsets $tap]}]
    }
    dict set offsets $tap $pair
  }
  return $offsets
}
set targets [dict create]
foreach scene {slow fast} {
  set latest ""
  dict for {tap pins} $tap_registers {
    set value [expr {[lindex [arrival_spread $pins $scene] 0] - [dict get $tap_offsets $tap]}]
    if {$latest eq "" || $value > $latest} {
      set latest $value
    }
  }
  dict set targets $scene $latest
}
set stage_delays [dict create slow $tap_stage_delay fast [expr {0.6 * $tap_stage_delay}]]
for {set round 0} {$round <= $tap_delay_longest} {incr round} {
  set offsets [tap_offsets_now $tap_registers $targets]
  set early {}
  dict for {tap pair} $offsets {
    lassign $pair slow fast
    set now [expr {max(abs($slow), abs($fast))}]
    set next [expr {max(abs($slow + [dict get $stage_delays slow]), abs($fast + [dict get $stage_delays fast]))}]
    if {$next < $now && [dict get $delay_stages $tap] < $tap_delay_longest} {
      lappend early $tap
    }
  }
  set worst [tcl::mathfunc::max {*}[lmap {tap pair} $offsets {expr {max(abs([lindex $pair 0]), abs([lindex $pair 1]))}}]]
  puts [format "cts: balance round %d, targets %.1f ps at SS and %.1f ps at FF, worst offset %.1f ps, %d taps early" \
    $round [dict get $targets slow] [dict get $targets fast] $worst [llength $early]]
  if {[llength $early] == 0} {
    break
  }
  foreach tap $early {
    delay_tap $tap [dict get $delay_stages $tap]
    dict incr delay_stages $tap
  }
  detailed_placement
  estimate_parasitics -placement
}
dict for {tap pair} [tap_offsets_now $tap_registers $targets] {
  puts [format "cts: %-22s %5d registers, %d stages, %+.1f ps at SS and %+.1f ps at FF from its target" $tap \
    [llength [dict get $tap_registers $tap]] [dict get $delay_stages $tap] {*}$pair]
}

# MACRO CLOCK TAPS
# Each macro hangs behind one buffer ahead of the tap of the tile that holds
# its clock pin, on the net that feeds the tap's delay stages, so it is
# clocked about one tap buffer and those stages before the tile's registers.
# Behind the stages, a FIFO bank fed mostly from a neighbouring tile was
# clocked 3.8 ps after its earliest feeding register at FF in the flat timing;
# hung behind the tap, the check-state memory, which is fed from several
# tiles, was clocked 10 ps after the earliest of them. The buffer stands
# macro_buffer_fraction of the way from the pin towards the tap: standing at
# the pins, a column of memories had its buffers side by side, drawing their
# switching current from one spot of the grid.
proc macro_lead {entry scene} {
  set name [[entry_inst $entry] getName]
  set feed [arrival_spread [macro_feed_pins $name] $scene]
  set macro_pin [get_pins "$name/[[[lindex [entry_iterms $entry] 0] getMTerm] getName]"]
  return [expr {[pin_arrival $macro_pin $scene] - [lindex $feed 1]}]
}
set macro_taps [dict create]
dict for {entry root} $macro_roots {
  set iterms [entry_iterms $entry]
  set pin_box [[lindex $iterms 0] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set tap [tap_of $pin_x $pin_y]
  set tap_inst [$block findInst $tap]
  lassign [inst_point $tap_inst] tap_x tap_y
  set index [lsearch -exact [dict keys $macro_roots] $entry]
  set tap_input [[$tap_inst findITerm A] getNet]
  set first_delay [$block findInst ${tap}_delay_0]
  if {$first_delay ne "NULL"} {
    set tap_input [[$first_delay findITerm A] getNet]
  }
  set net [clock_buffer macro_clock_$index $macro_clock_buffer $tap_input \
    [expr {$pin_x + $macro_buffer_fraction * ($tap_x - $pin_x)}] [expr {$pin_y + $macro_buffer_fraction * ($tap_y - $pin_y)}]]
  foreach iterm $iterms {
    $iterm connect $net
  }
  $net setDoNotTouch 1
  dict set macro_taps $entry $tap
}
detailed_placement
estimate_parasitics -placement

# LINK BANKS
set banks {}
foreach kind {in out} {
  foreach side {west east} {
    set pins {}
    dict for {tap registers} $tap_registers {
      if {[string match clock_bank_${kind}_${side}_* $tap]} {
        lappend pins {*}$registers
      }
    }
    lappend banks "${side} ${kind} bank" $pins
  }
}
set all_pins [concat {*}[dict values $tap_registers]]
foreach scene {slow fast} {
  set overall [lindex [arrival_spread $all_pins $scene] 0]
  foreach {label bank} $banks {
    lassign [arrival_spread $bank $scene] mean low high
    puts [format "cts: %s at %s, %d registers, mean %.1f ps (%+.1f from all), %.1f to %.1f" $label $scene \
      [llength $bank] $mean [expr {$mean - $overall}] $low $high]
  }
}

# SCAN ORDER
set reordered [order_chains_by_leaf $scan_chains $sync_first_stage]
puts "cts: $reordered scan flops took a new place in their chains"
hold_spares 1

# PORT BUFFERS
buffer_logic_inputs $port_buffer {clk ring_clk}
split_scan_root $scan_enable $scan_root_buffer
split_scan_root_input $scan_enable $scan_span_buffer $scan_span_limit

# TIMING REPAIR
# The port budgets count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $func_sdc
estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_latency -digits 1

# SENDING REGISTERS
# The registers that drive link outputs take the scan flop of a slower
# threshold voltage, whose later output at FF keeps their ports' hold with
# fewer cells, while the links keep hundreds of ps of setup.
set link_prefixes [concat [dict get $pin_sides west] [dict get $pin_sides east]]
set link_outputs [get_ports -filter "direction == output" [lmap prefix $link_prefixes {string cat $prefix *}]]
set swapped 0
foreach pin [port_register_pins $link_outputs] {
  set inst [[$block findITerm [get_full_name $pin]] getInst]
  set master [[$inst getMaster] getName]
  if {[regexp {^(SDF\w+_ASAP7_75t_)([A-Z]+)$} $master -> stem vt] && $vt ne $sending_register_vt} {
    $inst swapMaster [$db findMaster $stem$sending_register_vt]
    incr swapped
  }
}
puts "cts: $swapped link output registers take the ${sending_register_vt}VT flop"
estimate_parasitics -placement

set before [llength [$block getInsts]]
keep_output_paths $link_outputs 1
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
keep_output_paths $link_outputs 0
set setup_cells [expr {[llength [$block getInsts]] - $before}]

# HOLD CELLS
# First each register input behind a link input gets a hold cell, sized until
# its end keeps link_hold_aim; then every other end under the stage's margin
# gets one, sized until it keeps the margin. The general hold repair comes
# last, with a margin just under zero, so that it mends only an end that the
# cells left failing and pads none that meets its margin.
set classes [dict create]
dict for {end entry} [hold_misses $tree_hold_margin $link_prefixes] {
  dict incr classes [lindex $entry 0]
}
puts "cts: ends under the margin at FF before the hold cells: $classes"
set link_misses [dict filter [hold_misses $link_hold_aim $link_prefixes] script {end entry} {expr {[lindex $entry 0] eq "link"}}]
set before [llength [$block getInsts]]
set link_result [place_hold_cells [dict keys $link_misses] $link_hold_aim $hold_cells $hold_depth $link_hold_setup_floor link_hold {estimate_parasitics -placement}]
set link_line [hold_cell_report {link input hold cells} $link_misses $link_hold_aim $link_result]
puts "cts: $link_line"

set end_misses [hold_misses $tree_hold_margin $link_prefixes]
set end_result [place_hold_cells [dict keys $end_misses] $tree_hold_margin $hold_cells $hold_depth $setup_margin end_hold {estimate_parasitics -placement}]
set end_line [hold_cell_report {end hold cells} $end_misses $tree_hold_margin $end_result]
puts "cts: $end_line"
set hold_cell_total [expr {[llength [$block getInsts]] - $before}]

set_opt_config -disable_buffer_pruning 1
set before [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_repair_margin
set repair_buffers [expr {[llength [$block getInsts]] - $before}]
set hold_buffers [expr {$hold_cell_total + $repair_buffers}]
puts "cts: $hold_cell_total hold cells and $repair_buffers repair buffers for hold"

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
  set overall [lindex [arrival_spread $all_pins $scene] 0]
  puts $stream [format "%-28s %8.1f ps" "all registers at $scene" $overall]
  foreach {label bank} $banks {
    lassign [arrival_spread $bank $scene] mean low high
    puts $stream [format "%-28s %8.1f ps  %.1f to %.1f" "$label at $scene" $mean $low $high]
  }
  dict for {name tap} $macro_taps {
    puts $stream [format "%-28s %8.1f ps  %s, ahead of %s, %+.1f ps from its earliest register" "macro lag at $scene" \
      [macro_lag $name $scene] $name $tap [macro_lead $name $scene]]
  }
}
dict for {tap count} $delay_stages {
  puts $stream [format "%-28s %8d  %s" "delay stages" $count $tap]
}
puts $stream [format "%-28s %8d" "cells added by setup repair" $setup_cells]
puts $stream [format "%-28s %8d" "hold cells at link inputs" [dict get $link_result placed]]
puts $stream [format "%-28s %8d" "hold cells at other ends" [dict get $end_result placed]]
puts $stream [format "%-28s %8d" "hold repair buffers" $repair_buffers]
puts $stream [format "%-28s %8d" "hold buffers" $hold_buffers]
puts $stream [format "%-28s %8s" "hold cells by name" [hold_cell_counts]]
puts $stream $link_line
puts $stream $end_line
close $stream
report_clock_skew -digits 1 > $stage_dir/clock.rpt
report_clock_latency -digits 1 >> $stage_dir/clock.rpt
puts [exec cat $stage_dir/summary.rpt]
