source flow/common/kit.tcl
source flow/common/reports.tcl
source eco/settings.tcl
source eco/reports.tcl
source flow/common/hold.tcl
source flow/common/markers.tcl
source flow/common/openrcx_hold.tcl

set layout_dir build/$revision
set stage_dir $layout_dir/route
set global_dir $stage_dir/global
file mkdir $global_dir
pin_threads

set ::clock_tree_built 1
set views [lmap corner {SS FF} {string cat $partition_dir/${partition}_ [dict get $partition_views $corner] .lib}]
open_stage_corners $base_database [concat $macro_masters [lindex $views 0]] \
  [concat $macro_masters [lindex $views 1]] $revision_sdc
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5
set block [ord::get_db_block]
set db [ord::get_db]

# BASE PARASITICS
# The ports are judged with every net that the ECO leaves as it was, the clock
# tree among them, on the base's extracted wires, and only the nets that it
# changes on their global routes. Judged on global routes alone, which price
# the tree's wires without their wider spacing, a base rebuilt for release 1.1
# took 55 delay stages for hold at the ports and 857 cells in all, and still
# missed dec_ready's budget by 12 ps; judged this way it took none, met every
# budget on global routes and stayed within 800 cells (run r24).
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
set base_nets [dict create]
foreach net [$block getNets] {
  dict set base_nets [$net getName] 1
}
set eco_nets [dict create]

proc dbu {microns} {
  return [ord::microns_to_dbu $microns]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Distance from a cell to the box round the centres of others, and their middle.
proc reach {inst others} {
  set xs [lmap other $others {lindex [centre $other] 0}]
  set ys [lmap other $others {lindex [centre $other] 1}]
  lassign [centre $inst] x y
  return [expr {max([tcl::mathfunc::min {*}$xs] - $x, $x - [tcl::mathfunc::max {*}$xs], 0) + \
    max([tcl::mathfunc::min {*}$ys] - $y, $y - [tcl::mathfunc::max {*}$ys], 0)}]
}
proc middle {insts} {
  set xs [lmap inst $insts {lindex [centre $inst] 0}]
  set ys [lmap inst $insts {lindex [centre $inst] 1}]
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# Puts a cell with its centre at a point, on the row below the point.
proc place_at {inst x y} {
  global row_height
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - $row_height / 2}]
  $inst setPlacementStatus PLACED
}

# GLOBAL ROUTE SETTINGS
# The base's layer adjustments, without its reserve over the north strip and the
# spine bands, which this revision now uses.
dict for {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# NORTH STRIP
set die [$block getDieArea]
set die_top [$die yMax]
set core [$block getCoreArea]
set west_box [[$block findInst [lindex $north_under 0]] getBBox]
set east_box [[$block findInst [lindex $north_under end]] getBBox]
set strip_bottom [$west_box yMax]
set strip_top [$core yMax]
set row_height [dbu 0.27]

# The fill of the strip and of the input stage gives way to the ports' buffers,
# repeaters and capture gates, and is put back once they stand.
set fill_removed 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isFiller] && ![regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  if {([$box yMin] >= $strip_bottom && [$box xMax] <= [$east_box xMax]) || [$box xMax] <= [$west_box xMin]} {
    odb::dbInst_destroy $inst
    incr fill_removed
  }
}
puts "eco: $fill_removed fill cells taken out of the strip and the input stage"

# PORT ORDER
# West to east: the handshake ports next to the capture registers, then the bus in
# bit order.
set bus_bits {}
foreach bterm [$block getBTerms] {
  if {[regexp "^${north_bus}\\\[(\\d+)\\\]$" [$bterm getName] -> bit]} {
    lappend bus_bits $bit
  }
}
set moved_ports $north_ports
foreach bit [lsort -integer $bus_bits] {
  lappend moved_ports "${north_bus}\[$bit\]"
}

# PIN PLACES
# Each pin takes the free M5 track nearest its even share of the edge above the two
# partitions. A track is free if it keeps clear of the supply straps that reach the
# strip, so that the pin's wire can drop between them.
set layer [[ord::get_db_tech] findLayer $north_layer]
set tracks [[$block findTrackGrid $layer] getGridX]
set straps {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq $layer && [$box yMax] > $strip_bottom} {
        lappend straps [list [expr {[$box xMin] - [dbu $north_strap_clearance]}] [expr {[$box xMax] + [dbu $north_strap_clearance]}]]
      }
    }
  }
}
proc track_free {x} {
  global straps
  foreach strap $straps {
    if {$x >= [lindex $strap 0] && $x <= [lindex $strap 1]} {
      return 0
    }
  }
  return 1
}
set span_low [expr {[$west_box xMin] + [dbu $pin_corner_gap]}]
set span_high [expr {[$east_box xMax] - [dbu $pin_corner_gap]}]
set step [expr {double($span_high - $span_low) / ([llength $moved_ports] - 1)}]
set pin_y [expr {$die_top - [dbu [lindex $north_pin_size 1]] / 2}]
set pin_x [dict create]
set used {}
set index 0
foreach name $moved_ports {
  set wanted [expr {$span_low + $index * $step}]
  set best ""
  foreach x $tracks {
    if {abs($x - $wanted) > $step / 2 || ![track_free $x] || $x in $used} {
      continue
    }
    if {$best eq "" || abs($x - $wanted) < abs($best - $wanted)} {
      set best $x
    }
  }
  if {$best eq ""} {
    error "eco: no free $north_layer track near [ord::dbu_to_microns $wanted] um for $name"
  }
  lappend used $best
  dict set pin_x $name $best
  place_pin -pin_name $name -layer $north_layer -location [list [ord::dbu_to_microns $best] [ord::dbu_to_microns $pin_y]] \
    -pin_size $north_pin_size
  incr index
}
set stream [open $layout_dir/pins.txt w]
foreach name $moved_ports {
  puts $stream [format "%-16s %s %.3f %.3f" $name $north_layer [ord::dbu_to_microns [dict get $pin_x $name]] [ord::dbu_to_microns $pin_y]]
}
close $stream
puts "eco: [llength $moved_ports] pins on the north edge"

# BUFFER CHAINS
# A port's chain is its buffer and the single-load buffers that follow it, up to
# the first gate, or for an output the buffers ahead of the pin back to the gate
# that drives them.
proc single_load {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}
proc is_buffer {inst} {
  return [regexp {^BUF} [[$inst getMaster] getName]]
}
proc input_chain {net} {
  set chain {}
  while 1 {
    set loads [single_load $net]
    if {[llength $loads] != 1 || ![is_buffer [[lindex $loads 0] getInst]]} {
      return [list $chain [lmap iterm $loads {$iterm getInst}]]
    }
    set inst [[lindex $loads 0] getInst]
    lappend chain $inst
    set net [[$inst findITerm Y] getNet]
  }
}
proc output_chain {net} {
  set chain {}
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      return [list $chain [list [$driver getInst]]]
    }
    set inst [$driver getInst]
    set input [[$inst findITerm A] getNet]
    if {[llength [single_load $input]] != 1} {
      return [list $chain [list $inst]]
    }
    lappend chain $inst
    set net $input
  }
}

# Cells that the ECO places, and the nets whose wires must go since the last
# global route.
set eco_names [dict create]
set touched_nets [dict create]
proc touch_nets {inst} {
  global touched_nets
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      dict set touched_nets [[$iterm getNet] getName] 1
    }
  }
}
proc take_for_eco {inst} {
  global eco_names
  $inst setDoNotTouch 0
  dict set eco_names [$inst getName] 1
  touch_nets $inst
}

set chains [dict create]
foreach name $moved_ports {
  set bterm [$block findBTerm $name]
  dict set touched_nets [[$bterm getNet] getName] 1
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  lassign [expr {$input ? [input_chain [$bterm getNet]] : [output_chain [$bterm getNet]]}] chain gates
  foreach inst $chain {
    take_for_eco $inst
  }
  dict set chains $name [list $input $chain $gates]
}

# CAPTURE GATES
# The gates between the moved ports and their registers were placed for the west
# pins, up to 100 um from the registers. Every one of them that stands farther than
# capture_reach from the registers that it feeds (on the ready path, from the
# register that feeds it) goes into the strip above those registers.
proc is_register {inst} {
  return [expr {[[$inst getMaster] isBlock] || [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]}]
}
proc next_cells {inst forward} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {$forward && [$iterm isOutputSignal]} {
      foreach load [single_load $net] {
        lappend found [$load getInst]
      }
    } elseif {!$forward && [$iterm isInputSignal] && [$net getFirstOutput] ne "NULL"} {
      lappend found [[$net getFirstOutput] getInst]
    }
  }
  return $found
}
# Gates and registers reached from a set of cells, up to the first registers.
proc cone {starts forward} {
  set gates [dict create]
  set registers [dict create]
  set front $starts
  while {[llength $front]} {
    set next {}
    foreach inst $front {
      set name [$inst getName]
      if {[dict exists $gates $name] || [dict exists $registers $name]} {
        continue
      }
      if {[is_register $inst]} {
        dict set registers $name $inst
        continue
      }
      dict set gates $name $inst
      lappend next {*}[next_cells $inst $forward]
    }
    set front $next
  }
  return [list [dict values $gates] [dict values $registers]]
}

set moved_gates 0
dict for {name entry} $chains {
  lassign $entry input chain gates
  lassign [cone $gates $input] cells registers
  foreach gate $cells {
    if {[dict exists $eco_names [$gate getName]]} {
      continue
    }
    lassign [cone [list $gate] $input] below ends
    if {[reach $gate $ends] <= [dbu $capture_reach]} {
      continue
    }
    lassign [middle $ends] x y
    place_at $gate $x [expr {max($y, $strip_bottom + $row_height / 2)}]
    take_for_eco $gate
    incr moved_gates
  }
}
puts "eco: $moved_gates capture gates moved up to their registers"

# Side inputs of the moved gates, the capture state's enables and selects, are
# driven from where the gates stood. A driver that feeds moved gates alone, and
# stands farther than capture_reach from them, moves to their middle, or its wire
# breaks the slew limit at SS.
set moved_drivers 0
foreach gate_name [dict keys $eco_names] {
  set gate [$block findInst $gate_name]
  foreach iterm [$gate getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    set driver [[$net getFirstOutput] getInst]
    if {[is_register $driver] || [dict exists $eco_names [$driver getName]]} {
      continue
    }
    set loads [lmap load [single_load $net] {$load getInst}]
    if {[llength [lsearch -all -inline -not [lmap load $loads {dict exists $eco_names [$load getName]}] 1]] > 0} {
      continue
    }
    if {[reach $driver $loads] <= [dbu $capture_reach]} {
      continue
    }
    place_at $driver {*}[middle $loads]
    take_for_eco $driver
    incr moved_drivers
  }
}
puts "eco: $moved_drivers drivers of their side inputs moved with them"

# REPEATERS
# The route runs down from the pin to the strip row of the port, along the strip and
# down to the gate. A point at a distance along it, in database units.
proc route_point {corners distance} {
  lassign [lindex $corners 0] x0 y0
  foreach corner [lrange $corners 1 end] {
    lassign $corner x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$distance <= $length} {
      set share [expr {$length == 0 ? 0 : double($distance) / $length}]
      return [list [expr {round($x0 + ($x1 - $x0) * $share)}] [expr {round($y0 + ($y1 - $y0) * $share)}]]
    }
    set distance [expr {$distance - $length}]
    lassign $corner x0 y0
  }
  return [list $x0 $y0]
}

# A chain takes the repeater's size and is spread evenly along its route, with new
# stages after its last buffer until no stage drives more than repeater_spacing of
# wire.
set repeater_master [$db findMaster $repeater_cell]
set strip_rows [expr {($strip_top - $strip_bottom) / $row_height}]
set repeaters_added 0
set plan_lines [dict create]
proc place_chain {name} {
  global block chains pin_x strip_bottom strip_top strip_rows row_height repeater_spacing repeater_cell \
    repeater_master repeater_prefix repeaters_added plan_lines moved_ports
  lassign [dict get $chains $name] input chain gates
  set index [lsearch $moved_ports $name]
  lassign [middle $gates] gate_x gate_y
  set leg_y [expr {$strip_bottom + (($index * 7) % ($strip_rows - 2) + 1) * $row_height + $row_height / 2}]
  set start [list [dict get $pin_x $name] [expr {$strip_top - $row_height / 2}]]
  set corners [list $start [list [lindex $start 0] $leg_y] [list $gate_x $leg_y] [list $gate_x $gate_y]]
  set length [expr {abs([lindex $start 1] - $leg_y) + abs([lindex $start 0] - $gate_x) + abs($leg_y - $gate_y)}]
  set stages [expr {max([llength $chain], int(ceil(double($length) / [dbu $repeater_spacing])), 1)}]

  set net [[$block findBTerm $name] getNet]
  while {[llength $chain] < $stages} {
    if {[llength $chain] == 0} {
      set far $net
    } elseif {$input} {
      set far [[[lindex $chain end] findITerm Y] getNet]
    } else {
      set far [[[lindex $chain end] findITerm A] getNet]
    }
    set stage_name ${repeater_prefix}_${index}_[llength $chain]
    set inst [insert_buffer -net [$far getName] -buffer_cell $repeater_cell -buffer_name $stage_name \
      -net_name ${stage_name}_net]
    set inst [$block findInst [get_full_name $inst]]
    lappend chain $inst
    take_for_eco $inst
    incr repeaters_added
  }
  dict set chains $name [list $input $chain $gates]

  set stage 0
  foreach inst $chain {
    if {[$inst getMaster] ne $repeater_master} {
      $inst swapMaster $repeater_master
    }
    place_at $inst {*}[route_point $corners [expr {$length * $stage / $stages}]]
    touch_nets $inst
    incr stage
  }
  dict set plan_lines $name [format "%-16s %8.1f %8d %8.1f %s" $name [ord::dbu_to_microns $length] $stages \
    [ord::dbu_to_microns [expr {$length / $stages}]] [join [lmap inst $gates {$inst getName}] ,]]
}

foreach name $moved_ports {
  place_chain $name
}
puts "eco: $repeaters_added repeaters added"

# A cell that grows takes the fill beside it, so that the legalizer finds room
# next to where it stands; the fill is put back at the end.
proc make_room {inst} {
  global block room_reach
  set box [$inst getBBox]
  set x_low [expr {[$box xMin] - [dbu $room_reach]}]
  set x_high [expr {[$box xMax] + [dbu $room_reach]}]
  set y_low [expr {[$box yMin] - [dbu $room_reach]}]
  set y_high [expr {[$box yMax] + [dbu $room_reach]}]
  foreach other [$block getInsts] {
    if {![regexp {^(FILLER|DECAP)} [[$other getMaster] getName]]} {
      continue
    }
    set near [$other getBBox]
    if {[$near xMax] > $x_low && [$near xMin] < $x_high && [$near yMax] > $y_low && [$near yMin] < $y_high} {
      odb::dbInst_destroy $other
    }
  }
}

# LEGALIZATION AND GLOBAL ROUTE
# Only the ECO's cells may move: every other cell is locked for the legalizer and
# given its status back afterwards. The wires of every net whose pins moved are
# drawn anew.
proc settle {} {
  global block eco_names touched_nets eco_nets base_nets global_dir
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $eco_names [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  dict for {net_name flag} $touched_nets {
    set net [$block findNet $net_name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set eco_nets [dict merge $eco_nets $touched_nets]
  set touched_nets [dict create]
  global_route -end_incremental
  estimate_parasitics -global_routing
  set kept [lmap name [dict keys $base_nets] {expr {[dict exists $eco_nets $name] ? [continue] : $name}}]
  write_spef -nets [get_nets $kept] $global_dir/base_kept.spef
  read_spef $global_dir/base_kept.spef
}
settle

# The port budgets count from the register whose clock arrives nearest the
# mean, chosen when the constraints are read. Read with the base's database,
# before any wire was estimated, they put the LLR ports of release 1.0's
# revision 17.1 ps better at SS than the same budgets read on its extracted
# wires, so they are read again here, before the ports are judged, and on the
# extracted wires for the reports.
read_sdc $revision_sdc

# SLEW
# A net of the ECO whose slew at SS comes within route_slew_margin percent of the
# kit's limit gets the next stronger driver of the same kind, as the base's repair
# on global routes kept that margin for extraction.
proc stronger_master {master} {
  global db
  if {![regexp {^(.*x)(\d+)f?(_ASAP7_75t_\w+)$} [$master getName] -> kind drive tail]} {
    return NULL
  }
  set best NULL
  foreach lib [$db getLibs] {
    foreach other [$lib getMasters] {
      set name [$other getName]
      if {[string first $kind $name] != 0 || ![string match *$tail $name] || \
          ![regexp {^(\d+)f?$} [string range $name [string length $kind] end-[string length $tail]] -> other_drive]} {
        continue
      }
      if {$other_drive > $drive && ($best eq "NULL" || $other_drive < $best_drive)} {
        set best $other
        set best_drive $other_drive
      }
    }
  }
  return $best
}
proc worst_load_slew {net} {
  set timed [get_nets -quiet [string map {[ \\[ ] \\]} [$net getName]]]
  if {$timed eq ""} {
    error "eco: net [$net getName] not found for its slew"
  }
  set worst 0
  foreach pin [get_pins -quiet -of_objects $timed -filter "direction == input"] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}
set slew_target [expr {$slew_limit * (1 - $route_slew_margin / 100.0)}]
set strengthened 0
for {set round 0} {$round < $slew_rounds} {incr round} {
  global_route -start_incremental
  set drivers [dict create]
  foreach name [dict keys $eco_names] {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getFirstOutput] eq "NULL"} {
        continue
      }
      set driver [[$net getFirstOutput] getInst]
      if {![is_register $driver] && ![dict exists $drivers [$driver getName]] && [worst_load_slew $net] > $slew_target} {
        dict set drivers [$driver getName] $driver
      }
    }
  }
  dict for {driver_name driver} $drivers {
    set master [stronger_master [$driver getMaster]]
    if {$master eq "NULL"} {
      continue
    }
    set kept [$driver isDoNotTouch]
    take_for_eco $driver
    $driver swapMaster $master
    $driver setDoNotTouch $kept
    make_room $driver
    incr strengthened
  }
  settle
  if {[dict size $drivers] == 0} {
    break
  }
}
puts "eco: $strengthened drivers made stronger for slew"

# HOLD
# Ports next to their registers lost the west wire that gave their paths hold
# margin at FF. Where hold is short, a delay stage goes in front of the port's gate
# if the port's setup can pay for it, else at the register, whose own setup may have
# room to spare. A stage at a register joins the register's fence.
set port_stages 0
set register_stages 0
for {set round 0} {$round < $hold_delay_rounds} {incr round} {
  global_route -start_incremental
  set inserted 0
  foreach name $moved_ports {
    lassign [dict get $chains $name] input chain gates
    if {!$input || [port_slack $name min fast] >= $hold_reserve} {
      continue
    }
    set stage_name ${repeater_prefix}_hold_[lsearch $moved_ports $name]_$round
    if {[port_slack $name max slow] >= $hold_delay_cost} {
      set far [[[lindex $chain end] findITerm Y] getNet]
      set inst [insert_buffer -net [$far getName] -buffer_cell $hold_cell -buffer_name $stage_name \
        -net_name ${stage_name}_net]
      set inst [$block findInst [get_full_name $inst]]
      lassign [centre [lindex $gates 0]] x y
      dict set chains $name [list $input [concat $chain [list $inst]] $gates]
      incr port_stages
    } else {
      set end [get_property [lindex [find_timing_paths -from [get_ports $name] -path_delay min -scene fast] 0] endpoint]
      if {[get_property [lindex [find_timing_paths -to $end -path_delay max -scene slow] 0] slack] < $hold_delay_cost} {
        continue
      }
      set inst [insert_buffer -load_pins [list [get_full_name $end]] -buffer_cell $hold_cell -buffer_name $stage_name \
        -net_name ${stage_name}_net]
      set inst [$block findInst [get_full_name $inst]]
      set register [[$block findITerm [get_full_name $end]] getInst]
      if {[$register getGroup] ne "NULL"} {
        [$register getGroup] addInst $inst
      }
      lassign [centre $register] x y
      incr register_stages
    }
    place_at $inst $x $y
    take_for_eco $inst
    incr inserted
  }
  settle
  if {$inserted == 0} {
    break
  }
}
puts "eco: $port_stages delay stages for hold at the ports, $register_stages at registers"

# SETUP
# A port short of setup gets faster cells on its failing paths. The paths from one
# port fan out to many registers (llr_valid enables every capture register), so a
# cell is weighed by the delay that it adds summed over the port's failing paths:
# a buffer of the shared fan-out tree outweighs a gate that serves one register.
# The heaviest setup_candidates cells each try a faster threshold voltage, the next
# stronger drive and both; the trial that most reduces the port's shortfall (the sum
# over its failing paths of what each lacks to port_margin) is kept, provided that
# the port's hold at FF keeps hold_reserve, or what it had if that was less, and the
# design's hold at FF falls no lower on the same terms. A new cell is taken only
# while the ECO stays within eco_limit cells.
proc faster_master {master} {
  global faster_vt db
  foreach {from to} $faster_vt {
    if {[string match *_ASAP7_75t$from [$master getName]]} {
      return [$db findMaster [regsub "${from}\$" [$master getName] $to]]
    }
  }
  return NULL
}
proc usable {master} {
  global dont_use_cells
  if {$master eq "NULL"} {
    return 0
  }
  foreach pattern $dont_use_cells {
    if {[string match $pattern [$master getName]]} {
      return 0
    }
  }
  return 1
}
# Faster and stronger versions of a master that the flow may use.
proc setup_masters {master} {
  set found {}
  set stronger [stronger_master $master]
  foreach start [list $master $stronger] {
    if {![usable $start]} {
      continue
    }
    if {$start ne $master} {
      lappend found $start
    }
    set faster [faster_master $start]
    while {[usable $faster]} {
      lappend found $faster
      set faster [faster_master $faster]
    }
  }
  return [lsort -unique $found]
}
proc failing_paths {name} {
  global port_margin
  set port [get_ports $name]
  set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  return [find_timing_paths $side $port -path_delay max -scene slow -group_path_count 5000 -endpoint_path_count 1 \
    -slack_max $port_margin]
}
proc shortfall {name} {
  global port_margin
  set total 0
  foreach path [failing_paths $name] {
    set total [expr {$total + $port_margin - [get_property $path slack]}]
  }
  return $total
}
# The cells of the failing paths, heaviest first: each one's stage delays summed over
# the paths.
proc setup_weights {paths} {
  global block
  set weight [dict create]
  foreach path $paths {
    set previous ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set time [get_property $point arrival]
      if {[get_property $pin direction] eq "output" && ![get_property $pin is_port] && $previous ne ""} {
        set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
        if {$inst ne "NULL" && ![is_register $inst]} {
          if {![dict exists $weight [$inst getName]]} {
            dict set weight [$inst getName] 0
          }
          dict set weight [$inst getName] [expr {[dict get $weight [$inst getName]] + $time - $previous}]
        }
      }
      set previous $time
    }
  }
  return [lmap {name delay} [lsort -stride 2 -index 1 -real -decreasing $weight] {set name}]
}
set core_ports [core_ports $moved_ports]
set setup_swaps 0
set resized 0
foreach name $core_ports {
  set lacking [shortfall $name]
  for {set tries 0} {$tries < $swap_limit && $lacking > 0} {incr tries} {
    set hold_floor [expr {min([worst_slack -min -scene fast], $hold_reserve)}]
    set port_floor [expr {min([port_slack $name min fast], $hold_reserve)}]
    set best ""
    set best_lacking $lacking
    set tried 0
    foreach inst_name [setup_weights [failing_paths $name]] {
      if {$tried >= $setup_candidates} {
        break
      }
      if {![dict exists $eco_names $inst_name] && [dict size $eco_names] >= $eco_limit} {
        continue
      }
      set inst [$block findInst $inst_name]
      set old [$inst getMaster]
      set masters [setup_masters $old]
      if {![llength $masters]} {
        continue
      }
      incr tried
      set kept [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      foreach master $masters {
        $inst swapMaster $master
        set after [shortfall $name]
        if {$after < $best_lacking - 0.05 && [port_slack $name min fast] >= $port_floor && \
            [worst_slack -min -scene fast] >= $hold_floor} {
          set best [list $inst $master]
          set best_lacking $after
        }
      }
      $inst swapMaster $old
      $inst setDoNotTouch $kept
    }
    if {$best eq ""} {
      break
    }
    lassign $best inst master
    set wider [expr {[$master getWidth] != [[$inst getMaster] getWidth]}]
    set kept [$inst isDoNotTouch]
    take_for_eco $inst
    $inst swapMaster $master
    $inst setDoNotTouch $kept
    if {$wider} {
      make_room $inst
      incr resized
    }
    puts [format "eco: %-16s %-24s %-28s shortfall %8.1f -> %8.1f ps" $name [$inst getName] [$master getName] $lacking $best_lacking]
    set lacking $best_lacking
    incr setup_swaps
  }
}
# Wider cells are legalized among the ECO's cells, and their nets routed again.
if {$resized} {
  global_route -start_incremental
  settle
}
puts "eco: $setup_swaps cells made faster for setup, $resized of them wider"
puts "eco: [dict size $eco_names] cells placed by the ECO"

# REPORTS ON GLOBAL ROUTES
port_table $global_dir/ports.rpt $core_ports
set stream [open $layout_dir/repeaters.txt w]
puts $stream [format "%-16s %8s %8s %8s %s" port route_um stages spacing gate]
foreach name $moved_ports {
  puts $stream [dict get $plan_lines $name]
}
close $stream
group_summary $global_dir/summary.rpt $moved_ports
report_overflow $global_dir
puts [exec cat $global_dir/summary.rpt]
write_db $global_dir/$revision.odb

# ECO_UNTIL=global_route ends the run here, to judge a plan before routing it.
if {[info exists ::env(ECO_UNTIL)] && $::env(ECO_UNTIL) eq "global_route"} {
  exit
}

# The detailed route runs only from a plan that meets the port budgets within the
# base's allowance on global routes.
if {[port_worst $core_ports max slow] < -$route_slack_allowance || [port_worst $core_ports min fast] < -$route_slack_allowance} {
  error "eco: ports at [port_worst $core_ports max slow] ps setup and [port_worst $core_ports min fast] ps hold on global routes"
}

# DETAILED ROUTE
set_thread_count $route_threads
detailed_route -output_drc $stage_dir/drc.rpt -verbose 1
pin_threads

# HOLD ON EXTRACTED WIRES
# The ECO judges hold on global routes, and on the routed wires an end whose
# wire or neighbours it changed can fall under the base's margin: a scan input
# of a spare flop in the input stage read -0.2 ps at FF (flat timing of the
# first routing of this revision on the base of commit 23a8a82). As in the
# base's route stage, each end under wire_hold_margin on the extracted wires
# gets a hold cell where its setup keeps wire_hold_setup_floor, and the nets
# that change are routed again. No marker may remain.
set wire_hold_line [wire_hold_cells $wire_hold_margin $wire_hold_setup_floor {} [lindex $hold_cells 0] \
  $revision_sdc $stage_dir/drc.rpt $route_threads]
puts "eco: $wire_hold_line"
# And once more on OpenRCX's wires, as in the base (flow/common/openrcx_hold.tcl).
set openrcx_lefs [kit_lef_files [concat $macro_masters [list $block_lefs]]]
set openrcx_hold_line [openrcx_hold_cells $wire_hold_margin $wire_hold_setup_floor [lindex $hold_cells 0] \
  $revision_sdc $openrcx_lefs $stage_dir/openrcx $stage_dir/drc.rpt $route_threads]
puts "eco: $openrcx_hold_line"
set markers [route_marker_count $stage_dir/drc.rpt]
if {$markers > 0} {
  write_db $stage_dir/$revision.markers.odb
  error "eco: $markers markers remain after the last detailed route (drc.rpt, $revision.markers.odb)"
}

# FILL AND SUPPLIES
filler_placement $fill_cells
global_connect
check_placement

# NAMES
# As in the base, a net that shares its name with an instance takes a suffix.
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_out"
  }
}

# PORT BUFFERS
# Held as in the base, so that a later repair leaves them at their pins.
foreach name $moved_ports {
  [lindex [dict get $chains $name] 1 0] setDoNotTouch 1
}

write_db $stage_dir/$revision.odb
write_def $stage_dir/$revision.def
set physical {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $stage_dir/$revision.v

# REPORTS ON EXTRACTED WIRES
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
read_sdc $revision_sdc
port_table $stage_dir/ports.rpt $core_ports
group_summary $stage_dir/summary.rpt $moved_ports
report_check_types -max_slew -max_capacitance -violators > $stage_dir/electrical.rpt
puts [exec cat $stage_dir/electrical.rpt]
set stream [open $stage_dir/summary.rpt a]
foreach line [openrcx_summary $stage_dir/openrcx $openrcx_lefs] {
  puts $stream $line
}
close $stream
puts [exec cat $stage_dir/summary.rpt]
