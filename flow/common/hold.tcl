# HOLD CELLS
# The kit's hold cells (HB1xp67 to HB4xp67) are placed by name, one ahead of
# each end that misses a stage's hold margin at FF, and sized up from the
# smallest until the end keeps the margin. A chain of buffers from the general
# repair spends several cells where one such cell serves. The platform bars the
# hold cells from its own repairs with the rest of the *xp* cells.

# Every end under aim at FF (or the scene given), as a dict of end name to
# {class slack}. The class
# comes from the worst path to the end: link (a register input behind a link
# port), input (one behind another input port), port (an output port), scan
# (a scan input), macro (a memory's pin) or register (any other register
# input).
proc hold_misses {aim link_prefixes {scene fast}} {
  set block [ord::get_db_block]
  set ends [dict create]
  foreach path [find_timing_paths -path_delay min -scene $scene -slack_max $aim -group_path_count 1000000 -endpoint_path_count 1] {
    set end [get_full_name [get_property $path endpoint]]
    set start [get_full_name [get_property $path startpoint]]
    set iterm [$block findITerm $end]
    if {$iterm eq "NULL"} {
      set class port
    } elseif {[[[$iterm getInst] getMaster] isBlock]} {
      set class macro
    } elseif {[[$iterm getMTerm] getName] eq "SI"} {
      set class scan
    } elseif {[string first / $start] < 0} {
      set class input
      foreach prefix $link_prefixes {
        if {[string match $prefix* $start]} {
          set class link
        }
      }
    } else {
      set class register
    }
    dict set ends $end [list $class [get_property $path slack]]
  }
  return $ends
}

# An end's pin, or its port where the end is an output port.
proc end_object {name} {
  if {[string first / $name] < 0} {
    return [get_ports $name]
  }
  return [get_pins $name]
}

proc end_setup_slack {name} {
  set paths [find_timing_paths -path_delay max -scene slow -to [end_object $name]]
  if {[llength $paths] == 0} {
    return 1e9
  }
  return [get_property [lindex $paths 0] slack]
}

proc end_hold_slack {name} {
  set paths [find_timing_paths -path_delay min -scene fast -to [end_object $name]]
  if {[llength $paths] == 0} {
    return 1e9
  }
  return [get_property [lindex $paths 0] slack]
}

# Spare flops are dont_touch, and their scan inputs take hold cells like any
# other end: the flop is released for the one connection and held again.
proc reconnect_held {iterm net} {
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $kept
}

proc insert_hold_cell {end cell name} {
  set iterm [[ord::get_db_block] findITerm $end]
  set inst [expr {$iterm ne "NULL" ? [$iterm getInst] : ""}]
  if {$inst ne ""} {
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
  }
  set buffer [insert_buffer -buffer_cell $cell -load_pins [end_object $end] -buffer_name $name -net_name ${name}_out]
  if {$inst ne ""} {
    $inst setDoNotTouch $kept
  }
  return $buffer
}

# Takes a hold cell out and joins its loads to its input again.
proc remove_hold_cell {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      reconnect_held $iterm $input
    }
  }
  foreach bterm [$output getBTerms] {
    $bterm disconnect
    $bterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# The hold cell that drives an end directly, as {name size}, or {} where the
# end's driver is no hold cell of the list.
proc hold_cell_ahead {name cells} {
  set block [ord::get_db_block]
  set iterm [$block findITerm $name]
  if {$iterm ne "NULL"} {
    set net [$iterm getNet]
  } else {
    set net [[$block findBTerm $name] getNet]
  }
  if {$net eq "NULL"} {
    return {}
  }
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal]} {
      set size [lsearch -exact $cells [[[$driver getInst] getMaster] getName]]
      if {$size >= 0} {
        return [list [[$driver getInst] getName] $size]
      }
    }
  }
  return {}
}

# Places hold cells ahead of the ends (a list of names) and sizes them up
# until each end keeps aim at FF. A cell that takes its end's setup at SS under
# setup_floor is taken out again, or sized back down. An end that the largest
# cell leaves under the aim gets another, up to depth cells in all, counting a
# hold cell that already drives it. New cells are named prefix_N, and the
# wires are estimated again by the command estimate after each change. Returns a
# dict of the counts: placed, sized (steps up), undone and short (ends still
# under the aim).
proc place_hold_cells {ends aim cells depth setup_floor prefix estimate} {
  global hold_cell_count
  if {![info exists hold_cell_count]} {
    set hold_cell_count 0
  }
  set block [ord::get_db_block]
  set db [ord::get_db]
  set result [dict create placed 0 sized 0 undone 0 short 0]
  set chains [dict create]
  foreach end $ends {
    set ahead [hold_cell_ahead $end $cells]
    dict set chains $end [expr {[llength $ahead] ? [list $ahead] : {}}]
  }
  set open $ends
  set stuck [dict create]
  for {set round 0} {$round < $depth && [llength $open]} {incr round} {
    # A new cell goes only where no cell of the chain can be sized up.
    set added {}
    foreach end $open {
      set chain [dict get $chains $end]
      if {[dict exists $stuck $end] || ([llength $chain] && [lindex $chain end 1] < [llength $cells] - 1)} {
        continue
      }
      if {[llength $chain] >= $depth} {
        continue
      }
      set cell [insert_hold_cell $end [lindex $cells 0] ${prefix}_$hold_cell_count]
      if {[catch {get_full_name $cell} name]} {
        set name [$cell getName]
      }
      dict lappend chains $end [list $name 0]
      lappend added $end
      incr hold_cell_count
    }
    if {[llength $added]} {
      detailed_placement
      uplevel #0 $estimate
    }
    foreach end $added {
      if {[end_setup_slack $end] < $setup_floor} {
        remove_hold_cell [lindex [dict get $chains $end] end 0]
        dict set chains $end [lrange [dict get $chains $end] 0 end-1]
        dict set stuck $end 1
        dict incr result undone
      } else {
        dict incr result placed
      }
    }
    # Each step sizes the last cell of every chain whose end still misses.
    for {set step 0} {$step < [llength $cells]} {incr step} {
      set missing [hold_misses $aim {}]
      set resized 0
      foreach end $open {
        set chain [dict get $chains $end]
        if {[llength $chain] == 0 || [dict exists $stuck $end] || ![dict exists $missing $end]} {
          continue
        }
        lassign [lindex $chain end] name size
        if {$size >= [llength $cells] - 1} {
          continue
        }
        set inst [$block findInst $name]
        $inst swapMaster [$db findMaster [lindex $cells [expr {$size + 1}]]]
        if {[end_setup_slack $end] < $setup_floor} {
          $inst swapMaster [$db findMaster [lindex $cells $size]]
          dict set stuck $end 1
          dict incr result undone
          continue
        }
        dict set chains $end [lreplace $chain end end [list $name [expr {$size + 1}]]]
        incr resized
      }
      dict incr result sized $resized
      if {$resized == 0} {
        break
      }
      detailed_placement
      uplevel #0 $estimate
    }
    set missing [hold_misses $aim {}]
    set open [lmap end $open {expr {[dict exists $missing $end] ? $end : [continue]}}]
  }
  dict set result short [llength $open]
  return $result
}

# Reports what a stage's hold cells did: ends under the aim by class, the
# cells placed and sized, and the delay added against the delay owed over the
# ends that missed. before: the dict of hold_misses ahead of the cells.
proc hold_cell_report {label before aim result} {
  set classes [dict create]
  set owed 0.0
  set added 0.0
  dict for {end entry} $before {
    lassign $entry class slack
    dict incr classes $class
    set owed [expr {$owed + $aim - $slack}]
    set added [expr {$added + [end_hold_slack $end] - $slack}]
  }
  set ends [dict size $before]
  set per_end [expr {$ends ? double([dict get $result placed]) / $ends : 0.0}]
  return [format "%s: %d ends under %.1f ps at FF (%s), %d cells placed (%.2f an end), %d size steps, %d taken back for setup, %d ends still under; delay owed %.1f ps, added %.1f ps" \
    $label $ends $aim [join [lmap {class count} $classes {string cat $class " " $count}] ", "] \
    [dict get $result placed] $per_end [dict get $result sized] [dict get $result undone] [dict get $result short] $owed $added]
}

# The hold cells and hold buffers in the block, by the names that the stages
# give them: link_hold_, end_hold_, route_hold_ and wire_hold_ for the kit's
# hold cells, hold followed by a number for the buffers of the general repair.
proc hold_cell_counts {} {
  set counts [dict create link_hold 0 end_hold 0 route_hold 0 wire_hold 0 hold 0]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(link_hold|end_hold|route_hold|wire_hold)_\d+$} [$inst getName] -> prefix]} {
      dict incr counts $prefix
    } elseif {[regexp {^hold\d+$} [$inst getName]]} {
      dict incr counts hold
    }
  }
  return $counts
}

# The setup repair sizes every cell at once, and sped up the cells between
# the link output registers and their ports, which took the ports under the
# hold margin again. While it runs, those registers and the ports' drivers
# are kept from it (keep 1), since the links have setup to spare; keep 0
# frees them again.
proc keep_output_paths {ports keep} {
  set block [ord::get_db_block]
  set count 0
  foreach port $ports {
    set net [[$block findBTerm [get_full_name $port]] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        [$iterm getInst] setDoNotTouch $keep
        incr count
      }
    }
  }
  foreach pin [port_register_pins $ports] {
    [[$block findITerm [get_full_name $pin]] getInst] setDoNotTouch $keep
    incr count
  }
  return $count
}

# After detailed routing: each end under margin at FF or SS on the extracted
# wires gets the hold cell cell ahead of it, where its setup at SS keeps
# setup_floor; only the new cells are legalized, the nets that they change are
# routed again, and the constraints sdc are read again on the extracted wires
# first, so that the budgets' reference register is chosen on them. Returns a
# line for the stage's report.
proc wire_hold_cells {margin setup_floor link_prefixes cell sdc drc_file threads} {
  global platform_dir
  set block [ord::get_db_block]
  extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
  read_sdc $sdc
  set misses [dict create]
  foreach scene {fast slow} {
    dict for {end entry} [hold_misses $margin $link_prefixes $scene] {
      if {![dict exists $misses $end] || [lindex $entry 1] < [lindex [dict get $misses $end] 1]} {
        dict set misses $end [list [lindex $entry 0] [lindex $entry 1] $scene]
      }
    }
  }
  set cells {}
  set skipped {}
  set touched [dict create]
  global_route -start_incremental
  dict for {end entry} $misses {
    if {[end_setup_slack $end] < $setup_floor} {
      lappend skipped $end
      continue
    }
    set iterm [$block findITerm $end]
    set net [expr {$iterm ne "NULL" ? [$iterm getNet] : [[$block findBTerm $end] getNet]}]
    dict set touched [$net getName] 1
    set inst [insert_hold_cell $end $cell wire_hold_[llength $cells]]
    if {[catch {get_full_name $inst} name]} {
      set name [$inst getName]
    }
    lappend cells $name
    dict set touched [[[$block findInst $name] findITerm Y] getNet] getName] 1
  }
  if {[llength $cells]} {
    set locked {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $cells [$inst getName]] < 0} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    dict for {net_name flag} $touched {
      set net [$block findNet $net_name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
  if {[llength $cells]} {
    set_thread_count $threads
    detailed_route -output_drc $drc_file -verbose 1
    pin_threads
  }
  set classes [dict create]
  dict for {end entry} $misses {
    dict incr classes [lindex $entry 0]
  }
  return [format "hold cells on extracted wires: %d ends under %.1f ps at FF or SS (%s), %d cells placed, %d left for their setup%s" \
    [dict size $misses] $margin [join [lmap {class count} $classes {string cat $class " " $count}] ", "] \
    [llength $cells] [llength $skipped] [expr {[llength $skipped] ? ": [join $skipped {, }]" : ""}]]
}
