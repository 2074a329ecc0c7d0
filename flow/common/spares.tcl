# SPARE CELLS
# A group reaches a distance in x plus y. The places to cover are the core's
# free area on a sample grid, not only today's cells, so that the buffers of
# later stages stay in reach too. Groups go where they cover the most
# uncovered samples, one after another, and keep clearance from the macros,
# whose pin edges are the most crowded wiring of a level.

proc spare_free_samples {step clearance} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set margin [ord::microns_to_dbu $clearance]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
  }
  set samples {}
  set pitch [ord::microns_to_dbu $step]
  for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
    for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
      set free 1
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
          set free 0
          break
        }
      }
      if {$free} {
        lappend samples [list $x $y]
      }
    }
  }
  return $samples
}

proc spare_bin {x y size} {
  return [list [expr {$x / $size}] [expr {$y / $size}]]
}

# Samples that no place reaches, in channels between macros, get places of
# their own there, since repair fills the channels with link buffers later.
proc spare_group_centres {reach step clearance} {
  set block [ord::get_db_block]
  set radius [ord::microns_to_dbu $reach]
  set pitch [ord::microns_to_dbu $step]
  set samples [spare_free_samples $step 0]
  set places [spare_free_samples [expr {2 * $step}] $clearance]

  # REACH
  set bins [dict create]
  set sample_index 0
  foreach sample $samples {
    lassign $sample sx sy
    dict lappend bins [spare_bin $sx $sy $radius] $sample_index
    incr sample_index
  }
  proc reached {place} {
    upvar bins bins samples samples radius radius
    lassign $place px py
    lassign [spare_bin $px $py $radius] bx by
    set covered {}
    for {set dx -1} {$dx <= 1} {incr dx} {
      for {set dy -1} {$dy <= 1} {incr dy} {
        set key [list [expr {$bx + $dx}] [expr {$by + $dy}]]
        if {![dict exists $bins $key]} {
          continue
        }
        foreach index [dict get $bins $key] {
          lassign [lindex $samples $index] sx sy
          if {abs($sx - $px) + abs($sy - $py) <= $radius} {
            lappend covered $index
          }
        }
      }
    }
    return $covered
  }
  set place_index 0
  foreach place $places {
    set covers($place_index) [reached $place]
    foreach index $covers($place_index) {
      lappend holders($index) $place_index
    }
    incr place_index
  }
  set open [llength $samples]
  set done [lrepeat $open 0]
  set sample_index 0
  foreach sample $samples {
    if {![info exists holders($sample_index)]} {
      lappend places $sample
      set covers($place_index) [reached $sample]
      foreach index $covers($place_index) {
        lappend holders($index) $place_index
      }
      incr place_index
    }
    incr sample_index
  }
  set counts {}
  for {set index 0} {$index < [llength $places]} {incr index} {
    set count 0
    foreach sample_index $covers($index) {
      if {![lindex $done $sample_index]} {
        incr count
      }
    }
    lappend counts $count
  }

  # GREEDY COVER
  set centres {}
  while {$open > 0} {
    set best -1
    set best_count 0
    set index 0
    foreach count $counts {
      if {$count > $best_count} {
        set best $index
        set best_count $count
      }
      incr index
    }
    if {$best < 0} {
      error "spares: $open samples lie beyond reach of every place"
    }
    lappend centres [lindex $places $best]
    foreach sample_index $covers($best) {
      if {[lindex $done $sample_index]} {
        continue
      }
      lset done $sample_index 1
      incr open -1
      foreach holder $holders($sample_index) {
        lset counts $holder [expr {[lindex $counts $holder] - 1}]
      }
    }
  }
  puts "spares: [llength $centres] groups cover [llength $samples] samples"
  return $centres
}

proc connect_held {iterm net} {
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $kept
}

# One group: the gates and flops of the kit types that a metal change is
# likeliest to need, and a tie cell of each level. Every gate input and
# flop data input goes to the group's low tie, and gate outputs stay open.
proc create_spare_group {index x y cells counts flop_clocks} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set prefix [format spare_g%03d $index]
  set low_tie [odb::dbInst_create $block [$db findMaster [dict get $cells tielo]] ${prefix}_tielo_0]
  set low_net [odb::dbNet_create $block ${prefix}_low]
  [$low_tie findITerm L] connect $low_net
  set high_tie [odb::dbInst_create $block [$db findMaster [dict get $cells tiehi]] ${prefix}_tiehi_0]
  set members [list $low_tie $high_tie]

  foreach kind {nand2 nor2 inv buf aoi22 oai22 xor2} {
    set master [$db findMaster [dict get $cells $kind]]
    set count [dict get $counts $kind]
    for {set k 0} {$k < $count} {incr k} {
      set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$k]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $low_net
        }
      }
      lappend members $inst
    }
  }

  set flop_master [$db findMaster [dict get $cells dff]]
  set k 0
  foreach clock_net $flop_clocks {
    set flop [odb::dbInst_create $block $flop_master ${prefix}_dff_$k]
    [$flop findITerm D] connect $low_net
    connect_held [$flop findITerm CLK] $clock_net
    lappend members $flop
    incr k
  }

  # Two rows of cells side by side around the centre; legalization settles them.
  set row_height [ord::microns_to_dbu 0.27]
  set column 0
  set half [expr {([llength $members] + 1) / 2}]
  foreach inst $members {
    set row [expr {$column >= $half}]
    set slot [expr {$row ? $column - $half : $column}]
    set width [[$inst getMaster] getWidth]
    $inst setLocation [expr {$x + ($slot - $half / 2) * $width}] [expr {$y + ($row ? $row_height : -$row_height)}]
    $inst setPlacementStatus PLACED
    incr column
  }
  return $members
}

proc spare_instances {} {
  set spares {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_g* [$inst getName]]} {
      lappend spares $inst
    }
  }
  return $spares
}

# Spares are placed at the first legalization and then fixed, and no repair
# may size, move or use one. Flops are left free around the clock tree and
# scan order, which rewire their clock and scan pins.
proc hold_spares {flops_too} {
  set held 0
  foreach inst [spare_instances] {
    set flop [regexp {^SDF} [[$inst getMaster] getName]]
    if {$flop && !$flops_too} {
      $inst setDoNotTouch 0
      continue
    }
    $inst setDoNotTouch 1
    incr held
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[string match spare_g*_low [$net getName]]} {
      $net setDoNotTouch 1
    }
  }
  return $held
}

proc fix_spares {} {
  foreach inst [spare_instances] {
    $inst setPlacementStatus FIRM
  }
}

# The groups with their flops' clocks. Every group gets two flops on
# base_clock; the extra clocks go to the groups nearest the centroid of the
# registers on near_clock, one list of clocks per group, nearest first.
proc insert_spare_groups {reach step clearance cells counts base_clock near_clock extras} {
  set block [ord::get_db_block]
  set centres [spare_group_centres $reach $step $clearance]
  set near_x 0
  set near_y 0
  set near_count 0
  foreach iterm [[$block findNet $near_clock] getITerms] {
    if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
      set box [[$iterm getInst] getBBox]
      set near_x [expr {$near_x + ([$box xMin] + [$box xMax]) / 2}]
      set near_y [expr {$near_y + ([$box yMin] + [$box yMax]) / 2}]
      incr near_count
    }
  }
  if {$near_count == 0} {
    error "spares: no registers on $near_clock"
  }
  set near_x [expr {$near_x / $near_count}]
  set near_y [expr {$near_y / $near_count}]
  set keyed {}
  set index 0
  foreach centre $centres {
    lassign $centre x y
    lappend keyed [list [expr {abs($x - $near_x) + abs($y - $near_y)}] $index]
    incr index
  }
  set extra_of [dict create]
  foreach entry [lsort -integer -index 0 $keyed] extra $extras {
    if {$extra eq ""} {
      break
    }
    dict set extra_of [lindex $entry 1] $extra
  }

  set index 0
  set total 0
  foreach centre $centres {
    lassign $centre x y
    set clocks [list $base_clock $base_clock]
    if {[dict exists $extra_of $index]} {
      lappend clocks {*}[dict get $extra_of $index]
    }
    set nets [lmap clock $clocks {$block findNet $clock}]
    if {"NULL" in $nets} {
      error "spares: a clock net of $clocks is missing"
    }
    set members [create_spare_group $index $x $y $cells $counts $nets]
    incr total [llength $members]
    incr index
  }
  puts "spares: $index groups, $total cells, reach $reach um"
  return $index
}

# SCAN OF SPARE FLOPS
# The groups go in after the chains and the scan enable tree. Each spare flop
# then takes its enable from the nearest scan flop of its clock and follows
# that flop in its chain. Where the chains are not ordered again by clock
# leaf after the tree (the top), that flop must hang on the spare's own clock
# net: behind an end stage's link tap, a neighbour clocked earlier than the
# spare left its scan input 0.8 ps short of hold at FF.
proc join_spare_flops {same_net} {
  set block [ord::get_db_block]
  set by_clock [dict create]
  foreach flop [scan_flops] {
    if {[string match spare_g* [$flop getName]]} {
      continue
    }
    set key [clock_port_of [$flop findITerm CLK]]
    if {$same_net} {
      set key [[[$flop findITerm CLK] getNet] getName]
    }
    dict lappend by_clock $key $flop
  }
  set joined 0
  foreach flop [spare_instances] {
    if {![regexp {^SDF} [[$flop getMaster] getName]]} {
      continue
    }
    set clock [clock_port_of [$flop findITerm CLK]]
    if {$same_net} {
      set clock [[[$flop findITerm CLK] getNet] getName]
    }
    if {![dict exists $by_clock $clock]} {
      error "spares: no scan flop on $clock for [$flop getName]"
    }
    lassign [inst_centre $flop] x y
    set nearest ""
    set nearest_distance ""
    foreach other [dict get $by_clock $clock] {
      lassign [inst_centre $other] ox oy
      set distance [expr {abs($ox - $x) + abs($oy - $y)}]
      if {$nearest_distance eq "" || $distance < $nearest_distance} {
        set nearest $other
        set nearest_distance $distance
      }
    }
    connect_held [$flop findITerm SE] [[$nearest findITerm SE] getNet]
    set chain_net [[$nearest findITerm QN] getNet]
    set spare_net [odb::dbNet_create $block [$flop getName]_QN]
    foreach iterm [$chain_net getITerms] {
      if {[$iterm getInst] ne $nearest && [[$iterm getMTerm] getName] eq "SI"} {
        $iterm disconnect
        $iterm connect $spare_net
      }
    }
    foreach iterm [$chain_net getITerms] {
      if {[$iterm getInst] ne $nearest && [string match scan_out_buffer_* [[$iterm getInst] getName]]} {
        $iterm disconnect
        $iterm connect $spare_net
      }
    }
    [$flop findITerm SI] connect $chain_net
    [$flop findITerm QN] connect $spare_net
    dict lappend by_clock $clock $flop
    incr joined
  }
  puts "spares: $joined spare flops joined their chains"
  return $joined
}
