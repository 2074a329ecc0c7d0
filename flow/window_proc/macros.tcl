proc bank_index {name} {
  if {[regexp {g_bank\D*(\d+)} $name -> index]} {
    return $index
  }
  error "no bank index in $name"
}

proc find_macros {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found [list [bank_index [$inst getName]] $inst]
    }
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 $found] {
    lappend ordered [lindex $entry 1]
  }
  return $ordered
}

proc find_macro {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one $master under $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

proc put_macro {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# Places banks two to a row, rows spread evenly over the core height. Bank
# 2r goes to the west column and 2r + 1 to the east one, so the link pins of
# lanes 8b to 8b + 7, which lie in bit order up the edges, meet their bank.
proc place_bank_rows {insts west_x west_orientation east_x east_orientation core_y core_height y_step} {
  set rows [expr {([llength $insts] + 1) / 2}]
  set macro_height [ord::dbu_to_microns [[[lindex $insts 0] getMaster] getHeight]]
  set row_pitch [expr {$core_height / $rows}]
  set index 0
  foreach inst $insts {
    set row [expr {$index / 2}]
    set y [snap_down [expr {$core_y + $row * $row_pitch + ($row_pitch - $macro_height) / 2}] $y_step]
    if {$index % 2 == 0} {
      put_macro $inst $west_x $y $west_orientation
    } else {
      put_macro $inst $east_x $y $east_orientation
    }
    incr index
  }
}

# MACRO ARRANGEMENTS
# outward: the posterior banks stand back to back, the west column's pins
# facing the west link registers and the east column's facing the lanes.
# facing: the two columns face each other across a channel that holds the
# write registers and read pads of all eight banks.
proc place_window_macros {arrangement} {
  global macro_masters pm_pattern fifo_pattern csm_pattern west_strip east_strip pm_channel macro_y_step csm_y
  set core [[ord::get_db_block] getCoreArea]
  set core_x [ord::dbu_to_microns [$core xMin]]
  set core_y [ord::dbu_to_microns [$core yMin]]
  set core_width [ord::dbu_to_microns [$core dx]]
  set core_height [ord::dbu_to_microns [$core dy]]
  set site 0.054

  set regfile [lindex $macro_masters 0]
  set pm [find_macros $regfile $pm_pattern]
  set fifo [find_macros $regfile $fifo_pattern]
  set csm [find_macro [lindex $macro_masters 1] $csm_pattern]
  set bank_width [ord::dbu_to_microns [[[lindex $pm 0] getMaster] getWidth]]

  set west_x [expr {$core_x + $west_strip}]
  switch $arrangement {
    outward {
      place_bank_rows $pm $west_x R0 [expr {$west_x + $bank_width}] MY $core_y $core_height $macro_y_step
    }
    facing {
      set east_x [expr {$west_x + $bank_width + [snap_down $pm_channel $site]}]
      place_bank_rows $pm $west_x MY $east_x R0 $core_y $core_height $macro_y_step
    }
    default {
      error "unknown macro arrangement $arrangement"
    }
  }

  set centre_x [snap_down [expr {$core_x + $core_width / 2}] $site]
  place_bank_rows $fifo [expr {$centre_x - $bank_width}] R0 $centre_x MY $core_y $core_height $macro_y_step

  set csm_width [ord::dbu_to_microns [[$csm getMaster] getWidth]]
  set csm_x [snap_down [expr {$core_x + $core_width - $east_strip - $csm_width}] $site]
  put_macro $csm $csm_x $csm_y R0

  puts "macros: arrangement $arrangement, [llength $pm] posterior banks, [llength $fifo] FIFO banks, CSM at $csm_x"
}
