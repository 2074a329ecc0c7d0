# CLOCK ARRIVALS
# The latency of a rising edge at a clock pin, midway between early and late.
proc pin_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  error "no rising clock arrival at [get_full_name $pin]"
}

proc arrival_spread {pins scene} {
  set times [lmap pin $pins {pin_arrival $pin $scene}]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [list $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

proc clock_pins_of {cells} {
  set pins {}
  foreach cell $cells {
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
      if {[get_property $pin is_clock]} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# Clock pins of the registers that take the inputs or drive the outputs
# among ports.
proc port_register_pins {ports} {
  set cells {}
  set inputs [get_ports -quiet -filter "direction == input" $ports]
  set outputs [get_ports -quiet -filter "direction == output" $ports]
  if {[llength $inputs]} {
    foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
      lappend cells [get_cells -of_objects $pin]
    }
  }
  if {[llength $outputs]} {
    foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
      if {[get_property $pin direction] ne "input" || ![string match */* [get_full_name $pin]]} {
        continue
      }
      lappend cells [get_cells -of_objects $pin]
    }
  }
  set unique [dict create]
  foreach cell $cells {
    if {![get_property $cell is_macro]} {
      dict set unique [get_full_name $cell] $cell
    }
  }
  return [clock_pins_of [dict values $unique]]
}

# TREE WALK
# The nets below a clock net, through the buffers that the tree builder
# added, by name, each with the buffer depth at which it hangs.
proc tree_nets_below {net} {
  set found [list [$net getName] 0]
  set queue [list $net 0]
  while {[llength $queue]} {
    set queue [lassign $queue current depth]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![regexp {^(BUF|CLKBUF)} [[$inst getMaster] getName]]} {
        continue
      }
      set output [$inst findITerm Y]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
      }
      lappend found [[$output getNet] getName] [expr {$depth + 1}]
      lappend queue [$output getNet] [expr {$depth + 1}]
    }
  }
  return $found
}

# MACRO CLOCK TAPS
# The tree builder would give the macros a tree of their own, clocked well
# apart from the registers that feed them, so their clock pins come off
# before the tree and are hung on the register tree afterwards. Each macro
# hangs beside the leaf buffer of the register tree that clocks the feeding
# register nearest to its clock pins, on that buffer's input, behind a chain
# of buffers.
set macro_clock_terms {wclk rclk clk}

proc take_macro_clocks {masters} {
  global macro_clock_terms macro_roots
  set macro_roots {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $masters} {
      continue
    }
    set roots {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in $macro_clock_terms && [$iterm getNet] ne "NULL"} {
        dict set roots [[$iterm getMTerm] getName] [[$iterm getNet] getName]
      }
    }
    if {[llength [lsort -unique [dict values $roots]]] == 1} {
      dict set macro_roots [$inst getName] [lindex [dict values $roots] 0]
    } else {
      dict for {pin root} $roots {
        dict set macro_roots [$inst getName]:$pin $root
      }
    }
    foreach iterm [macro_clock_iterms $inst] {
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
    }
  }
  puts "cts: [dict size $macro_roots] macro clock groups taken off the clock nets"
}

# A macro whose clock pins share one clock is one entry, named as the
# instance. One whose read and write clocks differ has an entry for each pin,
# named instance:pin, and each pin gets a tap in its own clock's tree.
proc entry_inst {entry} {
  return [[ord::get_db_block] findInst [lindex [split $entry :] 0]]
}

proc entry_iterms {entry} {
  set inst [entry_inst $entry]
  set pin [lindex [split $entry :] 1]
  if {$pin eq ""} {
    return [macro_clock_iterms $inst]
  }
  return [list [$inst findITerm $pin]]
}

proc macro_feed_pins {name} {
  global macro_clock_terms
  set inputs {}
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] ni $macro_clock_terms} {
      lappend inputs $pin
    }
  }
  set block [ord::get_db_block]
  set cells [dict create]
  foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
    set iterm [$block findITerm [get_full_name $pin]]
    if {$iterm ne "NULL" && ![[[$iterm getInst] getMaster] isBlock]} {
      set cell [get_cells -of_objects $pin]
      dict set cells [get_full_name $cell] $cell
    }
  }
  return [clock_pins_of [dict values $cells]]
}

proc macro_clock_iterms {inst} {
  global macro_clock_terms
  set found {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in $macro_clock_terms} {
      lappend found $iterm
    }
  }
  return $found
}

# The last stage is a tree buffer, because the macro's clock pins load it
# like a full cluster of registers. The chain starts levels tree levels
# above the leaf net, on the input of the leaf's driver for one level.
proc build_macro_tap {entry leaf count buffer {levels 1}} {
  for {set level 0} {$level < $levels} {incr level} {
    set driver [[$leaf getFirstOutput] getInst]
    set input [$driver findITerm A]
    if {$level > 0 && ($input eq "NULL" || [$input getNet] eq "NULL" || [[$input getNet] getFirstOutput] eq "NULL")} {
      break
    }
    set anchor $driver
    set leaf [$input getNet]
  }
  set block [ord::get_db_block]
  set index [lsearch -exact [dict keys $::macro_roots] $entry]
  foreach iterm [entry_iterms $entry] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      $net setDoNotTouch 0
      $iterm disconnect
    }
  }
  set chain {}
  foreach old [$block getInsts] {
    if {[string match "macro_clock_${index}_*" [$old getName]]} {
      lappend chain $old [[$old findITerm Y] getNet]
    }
  }
  foreach {old net} $chain {
    $old setDoNotTouch 0
    if {$net ne "NULL"} {
      $net setDoNotTouch 0
    }
  }
  foreach {old net} $chain {
    odb::dbInst_destroy $old
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
  set pin_box [[lindex [entry_iterms $entry] 0] getBBox]
  set leaf_box [$anchor getBBox]
  set input $leaf
  for {set stage 0} {$stage < $count} {incr stage} {
    set master [[ord::get_db] findMaster [expr {$stage == $count - 1 ? $::clock_leaf_buffer : $buffer}]]
    set buffer_inst [odb::dbInst_create $block $master "macro_clock_${index}_$stage"]
    set net [odb::dbNet_create $block "macro_clock_${index}_${stage}_out"]
    $net setSigType CLOCK
    [$buffer_inst findITerm A] connect $input
    [$buffer_inst findITerm Y] connect $net
    set share [expr {($stage + 1.0) / $count}]
    $buffer_inst setLocation [expr {round([$leaf_box xMin] + $share * ([$pin_box xMin] - [$leaf_box xMin]))}] \
      [expr {round([$leaf_box yMin] + $share * ([$pin_box yMin] - [$leaf_box yMin]))}]
    $buffer_inst setPlacementStatus PLACED
    $buffer_inst setDoNotTouch 1
    set input $net
  }
  foreach iterm [entry_iterms $entry] {
    $iterm connect $input
  }
  $input setDoNotTouch 1
}

proc macro_lag {entry scene} {
  set name [[entry_inst $entry] getName]
  set feed [arrival_spread [macro_feed_pins $name] $scene]
  set macro_pin [get_pins "$name/[[[lindex [entry_iterms $entry] 0] getMTerm] getName]"]
  return [expr {[pin_arrival $macro_pin $scene] - [lindex $feed 0]}]
}

# The registers that feed the pins an entry's clock samples: a read clock
# samples the inputs named r*, a write clock the w* ones, and an entry that
# names the instance all its inputs.
proc entry_feed_pins {entry} {
  global macro_clock_terms
  set name [[entry_inst $entry] getName]
  set pin [lindex [split $entry :] 1]
  set prefix [string range $pin 0 end-3]
  set inputs {}
  foreach input [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
    set port [get_property $input lib_pin_name]
    if {$port ni $macro_clock_terms && [string match $prefix* $port]} {
      lappend inputs $input
    }
  }
  set block [ord::get_db_block]
  set cells [dict create]
  foreach driver [get_fanin -to $inputs -startpoints_only -flat] {
    set iterm [$block findITerm [get_full_name $driver]]
    if {$iterm ne "NULL" && ![[[$iterm getInst] getMaster] isBlock]} {
      set cell [get_cells -of_objects $driver]
      dict set cells [get_full_name $cell] $cell
    }
  }
  return [clock_pins_of [dict values $cells]]
}

# The lag of an entry's clock pin after the earliest register that feeds the
# pins it samples.
proc entry_lag {entry scene} {
  set name [[entry_inst $entry] getName]
  set feed [arrival_spread [entry_feed_pins $entry] $scene]
  set macro_pin [get_pins "$name/[[[lindex [entry_iterms $entry] 0] getMTerm] getName]"]
  return [expr {[pin_arrival $macro_pin $scene] - [lindex $feed 1]}]
}

# A chain's score is its worse distance from lag at SS and FF, and a chain
# later than ceiling after its earliest register at either corner scores
# worse than any on time.
proc chain_score {name lag ceiling} {
  set slow [entry_lag $name slow]
  set fast [entry_lag $name fast]
  set score [expr {max(abs($slow - $lag), abs($fast - $lag))}]
  if {max($slow, $fast) > $ceiling || [chain_stub $name] > $::macro_stub_limit} {
    set score [expr {$score + 1000}]
  }
  return [list $score $slow $fast]
}

# The wire (um) that a chain adds to the register tree it hangs on: from its
# first stage to the nearest other cell on that net. That wire slows every
# register below the net.
proc chain_stub {name} {
  set block [ord::get_db_block]
  set index [lsearch -exact [dict keys $::macro_roots] $name]
  set first [$block findInst macro_clock_${index}_0]
  set to [$first getBBox]
  set nearest ""
  foreach iterm [[[$first findITerm A] getNet] getITerms] {
    if {[$iterm getInst] eq $first} {
      continue
    }
    set from [[$iterm getInst] getBBox]
    set distance [expr {abs([$from xMin] - [$to xMin]) + abs([$from yMin] - [$to yMin])}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  return [ord::dbu_to_microns $nearest]
}

# Each entry's chain hangs on the net one to levels tree levels above the leaf
# of its root's tree that clocks the nearest register feeding the pins it
# samples, with one to longest stages. A chain that adds more than
# macro_stub_limit of wire to the tree scores like a late one. All entries are first tried in each
# setting together; then each entry in turn tries every setting with the
# others held, and keeps the best. Legalizing moves the chains a little, so
# each is timed in place.
proc hang_macro_clocks {lag ceiling longest buffer {levels 1}} {
  global macro_roots tap_counts tap_levels tap_leaves
  set block [ord::get_db_block]
  set tap_counts {}
  set tap_levels {}
  set tap_leaves {}
  dict for {name root} $macro_roots {
    set below [tree_nets_below [$block findNet $root]]
    set pin_box [[lindex [entry_iterms $name] 0] getBBox]
    set best ""
    set best_distance 0
    foreach pin [entry_feed_pins $name] {
      set iterm [$block findITerm [get_full_name $pin]]
      set net [$iterm getNet]
      if {$net eq "NULL" || ![dict exists $below [$net getName]]} {
        continue
      }
      set box [[$iterm getInst] getBBox]
      set distance [expr {abs([$box xMin] - [$pin_box xMin]) + abs([$box yMin] - [$pin_box yMin])}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "cts: no leaf of $root clocks a register that feeds $name"
    }
    dict set tap_leaves $name $best
  }

  set scores {}
  for {set level 1} {$level <= $levels} {incr level} {
    for {set count 1} {$count <= $longest} {incr count} {
      dict for {name leaf} $tap_leaves {
        build_macro_tap $name $leaf $count $buffer $level
      }
      detailed_placement
      estimate_parasitics -placement
      dict for {name leaf} $tap_leaves {
        dict set scores $name [list $level $count] [lindex [chain_score $name $lag $ceiling] 0]
      }
    }
  }
  dict for {name leaf} $tap_leaves {
    set chosen ""
    dict for {key score} [dict get $scores $name] {
      if {$chosen eq "" || $score < [dict get $scores $name $chosen]} {
        set chosen $key
      }
    }
    lassign $chosen level count
    dict set tap_levels $name $level
    dict set tap_counts $name $count
    build_macro_tap $name $leaf $count $buffer $level
  }
  detailed_placement
  estimate_parasitics -placement
  refine_macro_clocks $lag $ceiling $longest $buffer $levels
}

proc refine_macro_clocks {lag ceiling longest buffer levels} {
  global tap_counts tap_levels tap_leaves
  dict for {name leaf} $tap_leaves {
    set kept [list [dict get $tap_levels $name] [dict get $tap_counts $name]]
    lassign [chain_score $name $lag $ceiling] best_score
    set best $kept
    for {set level 1} {$level <= $levels} {incr level} {
      for {set count 1} {$count <= $longest} {incr count} {
        if {[list $level $count] eq $kept} {
          continue
        }
        build_macro_tap $name $leaf $count $buffer $level
        detailed_placement
        estimate_parasitics -placement
        set score [lindex [chain_score $name $lag $ceiling] 0]
        if {$score < $best_score} {
          set best [list $level $count]
          set best_score $score
        }
      }
    }
    lassign $best level count
    dict set tap_levels $name $level
    dict set tap_counts $name $count
    build_macro_tap $name $leaf $count $buffer $level
    detailed_placement
    estimate_parasitics -placement
    lassign [chain_score $name $lag $ceiling] score slow fast
    puts [format "cts: %-40s %d levels up, %d stages, %.1f ps at SS and %.1f ps at FF after its earliest feeding register" \
      $name $level $count $slow $fast]
  }
}
