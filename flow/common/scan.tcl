# SCAN FLOP SWAP
# The kit's scan flops have QN only, like the plain flops that synthesis
# maps to, so every stage of a chain inverts and the test patterns allow for it.
proc swap_scan_flops {scan_enable} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [$block findNet $scan_enable]
  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx([0-9]+)_ASAP7_75t_([A-Z]+)$} $master_name -> edge drive vt]} {
      continue
    }
    set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
      error "no scan twin for $master_name"
    }
    set name [$inst getName]
    set nets {}
    foreach term {CLK D QN} {
      dict set nets $term [[$inst findITerm $term] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {term net} $nets {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $term] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $enable_net
    incr swapped
  }
  $enable_net setDoNotTouch 1
  foreach inst [$block getInsts] {
    if {[regexp {^(DFF|ASYNC_DFF)} [[$inst getMaster] getName]]} {
      error "flop [$inst getName] ([[$inst getMaster] getName]) has no scan twin"
    }
  }
  puts "scan: $swapped flops swapped to scan flops"
  return $swapped
}

# CLOCK OF A FLOP
# Walks back from a clock pin through buffers, inverters and clock gates to
# the port that drives it.
proc clock_port_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {^ICG} $master_name]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master_name]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc sort_by_x {insts} {
  set keyed {}
  foreach inst $insts {
    lappend keyed [list [lindex [inst_centre $inst] 0] $inst]
  }
  set sorted {}
  foreach entry [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $entry 1]
  }
  return $sorted
}

# A chain runs up and down an even number of columns across its slice, so
# that it starts and ends near the south edge, where its scan ports are, and
# each flop's neighbour in the chain is a neighbour on the die.
proc column_loop_order {insts column_width} {
  set sorted [sort_by_x $insts]
  set x_low [lindex [inst_centre [lindex $sorted 0]] 0]
  set x_high [lindex [inst_centre [lindex $sorted end]] 0]
  set columns [expr {max(2, 2 * int(round(($x_high - $x_low) / (2.0 * $column_width))))}]
  set step [expr {($x_high - $x_low) / double($columns) + 1}]
  set keyed {}
  foreach inst $sorted {
    lassign [inst_centre $inst] x y
    set column [expr {min($columns - 1, int(($x - $x_low) / $step))}]
    lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# Cuts flops sorted west to east into chains of equal length, but moves a cut
# to the widest gap within a quarter of a chain where that gap is wider than
# gap_width, so that no chain spans an empty stretch such as a row of
# partitions.
proc chain_cuts {sorted count gap_width} {
  set total [llength $sorted]
  set cuts {0}
  for {set part 1} {$part < $count} {incr part} {
    set even [expr {$part * $total / $count}]
    set reach [expr {$total / $count / 4}]
    set best $even
    set widest 0
    for {set index [expr {$even - $reach}]} {$index <= $even + $reach} {incr index} {
      set gap [expr {[lindex [inst_centre [lindex $sorted $index]] 0] - [lindex [inst_centre [lindex $sorted [expr {$index - 1}]]] 0]}]
      if {$gap > $widest} {
        set widest $gap
        set best $index
      }
    }
    lappend cuts [expr {$widest > $gap_width ? $best : $even}]
  }
  lappend cuts $total
  return $cuts
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst term} {
  set iterm [$inst findITerm $term]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$term"]
    $iterm connect $net
  }
  return $net
}

# Takes a constant driver (a tie cell) off an output port's net.
proc free_output_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      $iterm disconnect
      set used 0
      foreach other [$inst getITerms] {
        if {[$other getSigType] eq "SIGNAL" && [$other getNet] ne "NULL"} {
          set used 1
        }
      }
      if {!$used} {
        odb::dbInst_destroy $inst
      }
    }
  }
}

proc place_like {inst reference} {
  lassign [inst_centre $reference] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Puts a port on the free track of its layer nearest below an instance, two
# tracks clear of the other pins on the south edge.
proc move_port_below {name inst} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
  set pitch [$layer getPitch]
  set taken {}
  foreach other [$block getBTerms] {
    if {$other eq $bterm} {
      continue
    }
    foreach bpin [$other getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box yMin] == [[$block getDieArea] yMin]} {
          lappend taken [expr {([$box xMin] + [$box xMax]) / 2}]
        }
      }
    }
  }
  lassign [inst_centre $inst] x y
  set best ""
  foreach track [[$block findTrackGrid $layer] getGridX] {
    set clear 1
    foreach used $taken {
      if {abs($track - $used) < 2 * $pitch} {
        set clear 0
        break
      }
    }
    if {$clear && ($best eq "" || abs($track - $x) < abs($best - $x))} {
      set best $track
    }
  }
  place_pin -pin_name $name -layer [$layer getName] \
    -location [list [ord::dbu_to_microns $best] 0] -force_to_die_boundary
}

# SCAN STITCH
# chains: a list of {index clock}. The flops of one clock are cut west to east
# into as many slices as that clock has chains, and each chain's scan ports
# are moved under its two ends. A chain must not end on the first stage of a
# synchronizer, whose capture would then reach the scan out port directly:
# such a flop trades places with the one before it.
proc stitch_scan_chains {chains sync_first_stage column_width out_buffer} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set buffer_master [$db findMaster $out_buffer]
  set by_clock {}
  foreach flop [scan_flops] {
    set clock [clock_port_of [$flop findITerm CLK]]
    if {$clock eq ""} {
      error "scan: no clock port found for [$flop getName]"
    }
    dict lappend by_clock $clock $flop
  }
  set chain_clocks {}
  foreach chain $chains {
    dict lappend chain_clocks [lindex $chain 1] [lindex $chain 0]
  }
  dict for {clock flops} $by_clock {
    if {![dict exists $chain_clocks $clock]} {
      error "scan: [llength $flops] flops on $clock, which has no chain"
    }
  }
  set column [ord::microns_to_dbu $column_width]
  dict for {clock indices} $chain_clocks {
    if {![dict exists $by_clock $clock]} {
      error "scan: no flops on $clock"
    }
    set sorted [sort_by_x [dict get $by_clock $clock]]
    set cuts [chain_cuts $sorted [llength $indices] [expr {4 * $column}]]
    foreach index $indices first [lrange $cuts 0 end-1] next [lrange $cuts 1 end] {
      set chain [column_loop_order [lrange $sorted $first [expr {$next - 1}]] $column]
      if {[string match $sync_first_stage [[lindex $chain end] getName]]} {
        set chain [lreplace $chain end-1 end [lindex $chain end] [lindex $chain end-1]]
      }
      set previous [port_net "scan_in\[$index\]"]
      foreach flop $chain {
        [$flop findITerm SI] connect $previous
        set previous [output_net $flop QN]
      }
      set out_net [port_net "scan_out\[$index\]"]
      free_output_net $out_net
      set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
      [$buffer findITerm A] connect $previous
      [$buffer findITerm Y] connect $out_net
      move_port_below "scan_in\[$index\]" [lindex $chain 0]
      move_port_below "scan_out\[$index\]" [lindex $chain end]
      place_like $buffer [lindex $chain end]
      puts "scan: chain $index on $clock, [llength $chain] flops, ends at [[lindex $chain end] getName]"
    }
  }
}

# SCAN ENABLE TREE
# Splits the loads of a net by halves along the wider side until each group
# fits the fanout, drives each group from a buffer at its centre, and repeats
# on the buffers until the root net itself fits.
proc split_loads {iterms max_fanout} {
  if {[llength $iterms] <= $max_fanout} {
    return [list $iterms]
  }
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [inst_centre [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set keyed {}
  foreach iterm $iterms x $xs y $ys {
    lappend keyed [list [expr {$wide >= $tall ? $x : $y}] $iterm]
  }
  set sorted {}
  foreach entry [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $entry 1]
  }
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $max_fanout] \
                 [split_loads [lrange $sorted $half end] $max_fanout]]
}

# The tree's buffers and nets are marked dont_touch, and so is the root from
# the floorplan on, so that the placer's repairs neither chain the enable
# through a deep string of buffers nor take the tree apart again.
proc buffer_tree {net_name max_fanout buffer_name} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set buffer_master [$db findMaster $buffer_name]
  set root [$block findNet $net_name]
  $root setDoNotTouch 0
  set built {}
  set level 0
  set added 0
  while 1 {
    set loads {}
    foreach iterm [$root getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] <= $max_fanout} {
      break
    }
    set group_index 0
    foreach group [split_loads $loads $max_fanout] {
      set name "${net_name}_tree_${level}_$group_index"
      set buffer [odb::dbInst_create $block $buffer_master $name]
      set net [odb::dbNet_create $block ${name}_out]
      set sum_x 0
      set sum_y 0
      foreach iterm $group {
        lassign [inst_centre [$iterm getInst]] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        $iterm disconnect
        $iterm connect $net
      }
      [$buffer findITerm A] connect $root
      [$buffer findITerm Y] connect $net
      lappend built $buffer $net
      $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      incr group_index
      incr added
    }
    incr level
  }
  foreach object [concat $root $built] {
    $object setDoNotTouch 1
  }
  puts "scan: $net_name tree of $added buffers in $level levels"
  return $added
}

# SCAN ENABLE ROOT
# The tree above leaves the port driving its first level across the whole
# die, on a net that the estimates give no wire because the mode holds it
# constant. A port buffer and one buffer for each quarter of that level keep
# its edges within the slew limit.
proc split_scan_root {net_name buffer_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_name]
  set root [$block findNet $net_name]
  $root setDoNotTouch 0
  set loads {}
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set index 0
  foreach group [split_loads $loads [expr {([llength $loads] + 3) / 4}]] {
    set buffer [odb::dbInst_create $block $master "${net_name}_root_$index"]
    set net [odb::dbNet_create $block "${net_name}_root_${index}_out"]
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
      lassign [inst_centre [$iterm getInst]] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      [$iterm getInst] setDoNotTouch 0
      $iterm disconnect
      $iterm connect $net
      [$iterm getInst] setDoNotTouch 1
    }
    [$buffer findITerm A] connect $root
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    $net setDoNotTouch 1
    incr index
  }
  insert_buffer -net $net_name -buffer_cell $buffer_name -buffer_name ${net_name}_port
  $root setDoNotTouch 1
  repair_design
}

# SCAN ENABLE SPANS
# The tree above groups loads by count, so on a wide die one of its nets can
# reach hundreds of microns. Each net of the tree whose loads spread over
# more than span_limit is split in halves, each behind a buffer of its own,
# until every net fits.
proc load_span {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [inst_centre [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  return [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

proc split_wide_net {net buffer_name span_limit} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_name]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] < 2 || [load_span $loads] <= $span_limit} {
    return 0
  }
  $net setDoNotTouch 0
  set added 0
  set index 0
  foreach group [split_loads $loads [expr {([llength $loads] + 1) / 2}]] {
    set name "[$net getName]_half_$index"
    set buffer [odb::dbInst_create $block $master $name]
    set half [odb::dbNet_create $block ${name}_out]
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
      lassign [inst_centre [$iterm getInst]] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      set inst [$iterm getInst]
      set held [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $iterm disconnect
      $iterm connect $half
      $inst setDoNotTouch $held
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $half
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    $half setDoNotTouch 1
    incr added [expr {1 + [split_wide_net $half $buffer_name $span_limit]}]
    incr index
  }
  $net setDoNotTouch 1
  return $added
}

# The net into the root buffers reaches all four quarters. The repair gives it
# a load buffer at its driver, which can leave the far roots' inputs over the
# slew limit, so it is split in halves like the tree's wide nets.
proc split_scan_root_input {net_name buffer_name span_limit} {
  set block [ord::get_db_block]
  set root [$block findInst "${net_name}_root_0"]
  set net [[$root findITerm A] getNet]
  set added [split_wide_net $net $buffer_name $span_limit]
  puts "scan: $added buffers split the net into the $net_name root buffers"
}

proc split_scan_spans {net_name buffer_name span_limit} {
  set block [ord::get_db_block]
  set nets {}
  foreach inst [$block getInsts] {
    if {[string match "${net_name}_tree_*" [$inst getName]] || [string match "${net_name}_root_*" [$inst getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend nets $output
      }
    }
  }
  set added 0
  foreach net $nets {
    incr added [split_wide_net $net $buffer_name $span_limit]
  }
  puts "scan: $added buffers split the wide nets of the $net_name tree"
}

# SCAN ORDER BY LEAF
# After the clock tree, each chain is ordered again so that the flops on one
# leaf net follow each other: a shift path between two flops of one leaf has
# no clock skew to cover and needs no hold buffer. Leaves follow in the order
# of their flops' mean place in the chain as stitched by location, so the
# chain still starts and ends where its scan ports are. Flops keep their
# chains.
# The SI pin fed from a net, directly or through repair buffers, and the
# buffers on the way.
proc next_scan_input {net} {
  set queue [list $net]
  set buffers {}
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI" && [regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
        return [list $inst $buffers]
      }
    }
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]] && [llength $buffers] < 8} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend buffers $inst
          lappend queue $output
        }
      }
    }
  }
  return [list "" $buffers]
}

proc chain_flops {index} {
  global chain_buffers
  set flops {}
  set net [port_net "scan_in\[$index\]"]
  set seen [dict create]
  while 1 {
    lassign [next_scan_input $net] next buffers
    if {$next eq ""} {
      break
    }
    lappend chain_buffers {*}$buffers
    if {[dict exists $seen [$next getName]]} {
      error "scan: chain $index loops at [$next getName]"
    }
    dict set seen [$next getName] 1
    lappend flops $next
    set net [[$next findITerm QN] getNet]
    if {$net eq "NULL"} {
      error "scan: chain $index stops at [$next getName], whose QN is open"
    }
  }
  if {[llength $flops] == 0} {
    error "scan: chain $index has no flop"
  }
  return $flops
}

proc order_chains_by_leaf {chains sync_first_stage} {
  global chain_buffers
  set block [ord::get_db_block]
  set chain_buffers {}
  set moved 0
  foreach chain $chains {
    set index [lindex $chain 0]
    set flops [chain_flops $index]
    set out_buffer [$block findInst scan_out_buffer_$index]
    if {$out_buffer eq "NULL"} {
      error "scan: chain $index has no scan_out_buffer_$index"
    }

    set places [dict create]
    set leaves [dict create]
    set position 0
    foreach flop $flops {
      set leaf [[[$flop findITerm CLK] getNet] getName]
      dict lappend leaves $leaf $flop
      dict lappend places $leaf $position
      incr position
    }
    set keyed {}
    dict for {leaf positions} $places {
      lappend keyed [list [expr {[tcl::mathop::+ {*}$positions] / double([llength $positions])}] $leaf]
    }
    set ordered {}
    foreach entry [lsort -real -index 0 $keyed] {
      lappend ordered {*}[dict get $leaves [lindex $entry 1]]
    }
    if {[string match $sync_first_stage [[lindex $ordered end] getName]]} {
      set ordered [lreplace $ordered end-1 end [lindex $ordered end] [lindex $ordered end-1]]
    }

    foreach flop $flops {
      [$flop findITerm SI] disconnect
    }
    set out_iterm [$out_buffer findITerm A]
    $out_iterm disconnect
    set previous [port_net "scan_in\[$index\]"]
    foreach flop $ordered old $flops {
      [$flop findITerm SI] connect $previous
      set previous [[$flop findITerm QN] getNet]
      if {$flop ne $old} {
        incr moved
      }
    }
    $out_iterm connect $previous
    puts "scan: chain $index, [llength $ordered] flops on [dict size $leaves] leaf nets"
  }

  # Repair buffers that served only the old order go.
  foreach inst [lsort -unique $chain_buffers] {
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && [llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
      set input [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      if {$input ne "NULL" && [llength [$input getITerms]] == 0 && [llength [$input getBTerms]] == 0} {
        odb::dbNet_destroy $input
      }
    }
  }
  return $moved
}
