proc port_names {prefix} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match ${prefix}* [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return $names
}

proc bit_of {name} {
  if {[regexp {\[(\d+)\]$} $name -> bit]} {
    return $bit
  }
  return -1
}

# Link pins in bit order: the three data bits of lane k sit together near
# posterior bank k / 8, and the narrow control ports sit in the middle of the
# edge, where they fan out to all banks.
proc west_link_order {} {
  set data {}
  set control {}
  foreach prefix {fwd_in_ srv_rd_ srv_wb_} {
    foreach name [port_names $prefix] {
      if {[string match *_data* $name]} {
        lappend data [list [bit_of $name] $prefix $name]
      } else {
        lappend control $name
      }
    }
  }
  set order {}
  foreach entry [lsort -integer -index 0 [lsort -index 1 $data]] {
    lappend order [lindex $entry 2]
  }
  set middle [expr {[llength $order] / 2}]
  return [linsert $order $middle {*}[lsort -dictionary $control]]
}

proc east_name {west} {
  return [string map {fwd_in_ fwd_out_ srv_rd_ cpl_rd_ srv_wb_ cpl_wb_} $west]
}

# PIN SLOTS
# Every second M4 track, and the M6 tracks that neither the supply straps nor
# the kept spine bands take.
proc track_positions {layer_name low high} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set positions {}
  foreach y [$grid getGridY] {
    if {$y >= $low && $y <= $high} {
      lappend positions $y
    }
  }
  return $positions
}

proc layer_shapes_y {layer_name} {
  set block [ord::get_db_block]
  set spans {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name} {
          lappend spans [list [$box yMin] [$box yMax]]
        }
      }
    }
  }
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $layer_name} {
      lappend spans [list [$box yMin] [$box yMax]]
    }
  }
  return $spans
}

proc clear_of {y half_width spans clearance} {
  foreach span $spans {
    lassign $span low high
    if {$y + $half_width + $clearance > $low && $y - $half_width - $clearance < $high} {
      return 0
    }
  }
  return 1
}

proc link_pin_slots {layers corner_gap} {
  set die [[ord::get_db_block] getDieArea]
  set low [expr {[$die yMin] + [ord::microns_to_dbu $corner_gap]}]
  set high [expr {[$die yMax] - [ord::microns_to_dbu $corner_gap]}]
  set slots {}
  foreach layer_name $layers {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set half_width [expr {[$layer getWidth] / 2}]
    set clearance [expr {2 * [$layer getSpacing]}]
    set spans [layer_shapes_y $layer_name]
    set index 0
    foreach y [track_positions $layer_name $low $high] {
      set take [expr {$layer_name eq [lindex $layers 0] ? $index % 2 == 0 : 1}]
      if {$take && [clear_of $y $half_width $spans $clearance]} {
        lappend slots [list $y $layer_name]
      }
      incr index
    }
  }
  return [lsort -integer -index 0 $slots]
}

# Each east pin takes the slot of the west pin that it drives or reads in the
# east neighbour, so that the links cross the channels between copies straight.
proc place_link_pins {layers depth corner_gap} {
  set die [[ord::get_db_block] getDieArea]
  set west_x [ord::dbu_to_microns [$die xMin]]
  set east_x [ord::dbu_to_microns [$die xMax]]
  set order [west_link_order]
  set slots [link_pin_slots $layers $corner_gap]
  set count [llength $order]
  if {[llength $slots] < $count} {
    error "pins: [llength $slots] slots for $count link pins on each side"
  }
  set index 0
  foreach west $order {
    lassign [lindex $slots [expr {$index * [llength $slots] / $count}]] y layer
    set y [ord::dbu_to_microns $y]
    set width [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $layer] getWidth]]
    place_pin -pin_name $west -layer $layer -location [list [expr {$west_x + $depth / 2}] $y] -pin_size [list $depth $width]
    place_pin -pin_name [east_name $west] -layer $layer -location [list [expr {$east_x - $depth / 2}] $y] -pin_size [list $depth $width]
    incr index
  }
  puts "pins: $count link pins on each side in [llength $slots] slots"
}
