source flow/common/kit.tcl
source flow/common/reports.tcl
source flow/common/clock.tcl
source flow/common/hold.tcl
source flow/common/markers.tcl
source flow/common/openrcx_hold.tcl
source flow/forestay_fec/settings.tcl
source flow/forestay_fec/link_taps.tcl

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
set db [ord::get_db]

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
# long nets slower than the estimate. Each end under the hold margin gets a
# hold cell ahead of it before the setup repair, which mends every hold miss
# it finds with buffers; a second round mends what the setup repair took
# under the margin, and the general hold repair then mends only what still
# misses. At a margin above zero it padded ends that already met it: release
# 1.0's top carried 3,521 hold buffers, among them chains of two to four at
# the LLR capture registers that the late change's ECO has to move.
global_route -start_incremental
set before [llength [$block getInsts]]
repair_design -slew_margin $route_slew_margin
set route_misses [hold_misses $hold_margin {}]
set route_result [place_hold_cells [dict keys $route_misses] $hold_margin $hold_cells $hold_depth $route_setup_margin \
  route_hold {estimate_parasitics -global_routing}]
puts "route: [hold_cell_report {hold cells} $route_misses $hold_margin $route_result]"
repair_timing -setup -setup_margin $route_setup_margin -skip_pin_swap
set second_misses [hold_misses $hold_margin {}]
set second_result [place_hold_cells [dict keys $second_misses] $hold_margin $hold_cells $hold_depth $route_setup_margin \
  route_hold {estimate_parasitics -global_routing}]
puts "route: [hold_cell_report {hold cells after setup repair} $second_misses $hold_margin $second_result]"
repair_timing -hold -hold_margin $hold_repair_margin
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

# LINK TAPS ON EXTRACTED WIRES
# The tree stage balances the end stages' link taps on estimated wires, which
# price the long repeated branches to the end stages otherwise than extraction
# does, while the partitions' banks come from extracted views. On the routed
# wires each link tap's delay chain is chosen again: every chain from one
# stage fewer to link_retrim_extra more, with each size of its last two
# stages, is timed on estimated wires, and its change from the present chain is added to
# the present chain's extracted offsets. The chain with the smaller worse
# offset of the two corners is kept, and what it changed is routed again.
proc chain_masters {tap_name} {
  global block
  set masters {}
  while {[set inst [$block findInst ${tap_name}_delay_[llength $masters]]] ne "NULL"} {
    lappend masters [[$inst getMaster] getName]
  }
  return $masters
}
# Gives a tap the chain of delay stages with these masters, the first nearest
# the feed.
proc set_chain {tap_name masters} {
  global block db
  set count [llength [chain_masters $tap_name]]
  while {$count > [llength $masters]} {
    undelay_tap $tap_name $count
    incr count -1
  }
  while {$count < [llength $masters]} {
    delay_tap $tap_name $count
    incr count
  }
  set index 0
  foreach master $masters {
    set inst [$block findInst ${tap_name}_delay_$index]
    if {[[$inst getMaster] getName] ne $master} {
      $inst setDoNotTouch 0
      $inst swapMaster [$db findMaster $master]
      $inst setDoNotTouch 1
    }
    incr index
  }
}
proc worse_offset {offsets} {
  return [tcl::mathfunc::max {*}[lmap value $offsets {expr {abs($value)}}]]
}

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
set retrim [dict create]
dict for {tap_name entry} $link_taps {
  lassign $entry gate index
  set pins [bank_pins $tap_name $gate]
  dict set retrim $tap_name [list $pins [link_offsets $pins $index] [chain_masters $tap_name]]
}

# SPARE TAP ON EXTRACTED WIRES
# The tree stage balances the north spare flops against the top's registers
# on estimated wires, which price the spare tap's long branches along the
# north strip later than extraction does: 74 ps at one spare flop in the
# first route with the tap fed from the root (670.9 against 596.9 ps at SS).
# On the routed wires the spare tap's count of delay stages is chosen again,
# from none up to top_delay_longest, for the smallest predicted offset of
# the spare flops' mean from the top registers' mean at SS: the extracted
# offset of the present count plus the change that the estimates give.
proc tap_register_pins {tap_name} {
  set block [ord::get_db_block]
  set below [dict create]
  foreach {name depth} [tree_nets_below [[[$block findInst $tap_name] findITerm Y] getNet]] {
    dict set below $name 1
  }
  set pins {}
  foreach pin [all_registers -clock_pins] {
    set iterm [$block findITerm [get_full_name $pin]]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [dict exists $below [[$iterm getNet] getName]]} {
      lappend pins $pin
    }
  }
  if {[llength $pins] == 0} {
    error "route: no register below $tap_name"
  }
  return $pins
}
proc top_register_pins {excluded} {
  set block [ord::get_db_block]
  set pins {}
  foreach pin [all_registers -clock clk -clock_pins] {
    set iterm [$block findITerm [get_full_name $pin]]
    if {$iterm ne "NULL" && ![[[$iterm getInst] getMaster] isBlock] && ![dict exists $excluded [get_full_name $pin]]} {
      lappend pins $pin
    }
  }
  return $pins
}
proc spare_offset {spare_pins top_pins} {
  lassign [arrival_spread $spare_pins slow] spare_mean
  lassign [arrival_spread $top_pins slow] top_mean
  return [expr {$spare_mean - $top_mean}]
}
set spare_pins [tap_register_pins clock_spare_tap]
set excluded [dict create]
foreach pin $spare_pins {
  dict set excluded [get_full_name $pin] 1
}
dict for {tap_name entry} $link_taps {
  foreach pin [link_register_pins $tap_name [lindex $entry 0]] {
    dict set excluded [get_full_name $pin] 1
  }
}
set top_pins [top_register_pins $excluded]
set spare_extracted [spare_offset $spare_pins $top_pins]
set spare_present [chain_masters clock_spare_tap]

global_route -start_incremental
estimate_parasitics -placement
set stream [open $stage_dir/link_taps.rpt w]
dict for {tap_name record} $retrim {
  lassign $record pins extracted present
  set index [lindex [dict get $link_taps $tap_name] 1]
  set estimated [link_offsets $pins $index]
  set count [llength $present]
  set candidates [list $present]
  for {set length [expr {max(0, $count - 1)}]} {$length <= $count + $link_retrim_extra} {incr length} {
    if {$length == 0} {
      lappend candidates {}
      continue
    }
    set head {}
    for {set stage 0} {$stage < $length - 2} {incr stage} {
      lappend head [expr {$stage < $count - 1 ? [lindex $present $stage] : $top_delay_buffer}]
    }
    foreach last $link_trim_buffers {
      if {$length == 1} {
        lappend candidates [list $last]
        continue
      }
      foreach before $link_trim_buffers {
        lappend candidates [concat $head [list $before $last]]
      }
    }
  }
  # The closest candidate is kept where it beats the present chain's
  # extracted offsets by link_retrim_gain.
  set best $present
  set best_offsets $extracted
  set closest ""
  set closest_offsets ""
  foreach candidate $candidates {
    set_chain $tap_name $candidate
    estimate_parasitics -placement
    set predicted [lmap now [link_offsets $pins $index] before $estimated extract $extracted {
      expr {$extract + $now - $before}
    }]
    puts $stream [format "%-16s %-60s predicted %+6.1f ps at SS, %+6.1f ps at FF" $tap_name \
      [expr {[llength $candidate] ? [join $candidate " "] : "no stage"}] {*}$predicted]
    if {$candidate ne $present && ($closest_offsets eq "" || [worse_offset $predicted] < [worse_offset $closest_offsets])} {
      set closest $candidate
      set closest_offsets $predicted
    }
  }
  if {$closest_offsets ne "" && [worse_offset $closest_offsets] < [worse_offset $extracted] - $link_retrim_gain} {
    set best $closest
    set best_offsets $closest_offsets
  }
  set_chain $tap_name $best
  puts $stream [format "%-16s extracted %+.1f / %+.1f ps with %d stages, kept %d stages (%s), predicted %+.1f / %+.1f ps" \
    $tap_name {*}$extracted $count [llength $best] [join $best " "] {*}$best_offsets]
}
close $stream
puts [exec cat $stage_dir/link_taps.rpt]

set spare_estimated [spare_offset $spare_pins $top_pins]
set stream [open $stage_dir/spare_tap.rpt w]
set spare_best $spare_present
set spare_best_offset $spare_extracted
puts $stream [format "clock_spare_tap  %d stages at present, extracted offset %+.1f ps at SS (%d spare flops, %d top registers)" \
  [llength $spare_present] $spare_extracted [llength $spare_pins] [llength $top_pins]]
for {set count 0} {$count <= $top_delay_longest} {incr count} {
  set candidate [lrepeat $count $top_delay_buffer]
  set_chain clock_spare_tap $candidate
  estimate_parasitics -placement
  set predicted [expr {$spare_extracted + [spare_offset $spare_pins $top_pins] - $spare_estimated}]
  puts $stream [format "clock_spare_tap  %2d stages  predicted %+6.1f ps at SS" $count $predicted]
  if {abs($predicted) < abs($spare_best_offset)} {
    set spare_best $candidate
    set spare_best_offset $predicted
  }
  if {$predicted > $top_balance_tolerance} {
    break
  }
}
set_chain clock_spare_tap $spare_best
puts $stream [format "clock_spare_tap  kept %d stages, predicted %+.1f ps at SS" [llength $spare_best] $spare_best_offset]
close $stream
puts [exec cat $stage_dir/spare_tap.rpt]

# Only the chains' cells are legalized; every other placed cell is held.
set held {}
set chain_pattern "^([join [concat [dict keys $link_taps] clock_spare_tap] |])_delay_\\d+\$"
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![regexp $chain_pattern [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental
detailed_route -output_drc $stage_dir/drc.rpt -verbose 1

# REPAIR ON EXTRACTED WIRES
# The estimates on global routes read the input ports' hold up to 12 ps
# better than extraction does, so hold is mended once more on the wires: the
# repair's own hold step only where hold fails, since at 3 ps it put in 807
# buffers where one end missed, and then a hold cell at each end under
# wire_hold_margin.
repair_routed_timing -setup_margin $routed_setup_margin -hold_margin $hold_repair_margin \
  -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules] \
  -route_args [list -output_drc $stage_dir/drc.rpt]
set wire_hold_line [wire_hold_cells $wire_hold_margin $wire_hold_setup_floor {} [lindex $hold_cells 0] \
  $func_sdc $stage_dir/drc.rpt $route_threads]
puts "route: $wire_hold_line"

# The same on OpenRCX's wires, which read the link banks' clocks later than the
# router's extraction does (flow/common/openrcx_hold.tcl).
set openrcx_lefs [kit_lef_files [concat $macro_masters [list $block_lefs]]]
set openrcx_hold_line [openrcx_hold_cells $wire_hold_margin $wire_hold_setup_floor [lindex $hold_cells 0] \
  $func_sdc $openrcx_lefs $stage_dir/openrcx $stage_dir/drc.rpt $route_threads]
puts "route: $openrcx_hold_line"

# One more pass after the repair's last routing, and no marker may remain.
# A database with markers is kept under its own name for inspection, and the
# stage stops without writing its result.
file delete -force $stage_dir/drc.rpt
detailed_route -output_drc $stage_dir/drc.rpt -verbose 1
pin_threads
set markers [route_marker_count $stage_dir/drc.rpt]
if {$markers > 0} {
  write_db $stage_dir/$design.markers.odb
  error "route: $markers markers remain after the last detailed route (drc.rpt, $design.markers.odb)"
}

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
dict for {tap_name entry} $link_taps {
  lassign $entry gate index
  lassign [link_offsets [bank_pins $tap_name $gate] $index] slow fast
  puts $stream [format "%-28s %+8.1f ps at SS, %+.1f ps at FF from u_proc%d's bank, %d stages" "$tap_name bank" \
    $slow $fast $index [llength [chain_masters $tap_name]]]
}
set spare_pins [tap_register_pins clock_spare_tap]
puts $stream [format "%-28s %+8.1f ps at SS from the top's registers, %d stages" "clock_spare_tap flops" \
  [spare_offset $spare_pins [top_register_pins $excluded]] [llength [chain_masters clock_spare_tap]]]
foreach line [openrcx_summary $stage_dir/openrcx $openrcx_lefs] {
  puts $stream $line
}
close $stream
puts [exec cat $stage_dir/summary.rpt]
