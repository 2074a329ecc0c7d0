# END-STAGE LINK TAPS
# The input stage's east link registers and the output stage's west ones hang
# on taps of their own, which the tree stage builds and balances, and the
# route stage balances again on extracted wires. Each entry names the tap's
# clock gate and the partition that its bank faces. The banks are the
# registers that face the partition.
set link_taps [dict create clock_link_west [list u_input.u_gate.u_icg 0] \
  clock_link_east [list u_output.u_gate.u_icg 3]]
set link_banks [dict create clock_link_west {u_input.fwd_out_*} clock_link_east {u_output.link_* u_output.srv_*}]

# A partition's timing view for one corner.
proc view_of {corner} {
  global partition partition_dir partition_views
  return $partition_dir/${partition}_[dict get $partition_views $corner].lib
}

# The partition's clock tree delay from its view, for a rising clock edge of
# the given transition (ps) at its clk pin: the mean of the view's earliest
# and latest clock tree paths, read from their tables by linear interpolation.
# The view is timed with an ideal edge at the pin, while the top's trunk gives
# the pin an edge of 40 to 55 ps, which makes the tree about 10 ps slower at
# SS and 5 ps at FF.
set view_tables [dict create]
proc view_table {corner kind} {
  global view_tables
  if {[dict exists $view_tables $corner $kind]} {
    return [dict get $view_tables $corner $kind]
  }
  set path [view_of $corner]
  set stream [open $path]
  set text [read $stream]
  close $stream
  set at [string first {pin("clk")} $text]
  if {$at < 0} {
    error "link taps: no clk pin in $path"
  }
  set at [string first "timing_type : $kind" $text $at]
  if {$at < 0 || ![regexp {cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} [string range $text $at end] -> template values]} {
    error "link taps: no $kind table for clk in $path"
  }
  set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\)\s*\{[^\}]*index_1\("([^"]+)"\)}]
  if {![regexp $pattern $text -> index]} {
    error "link taps: no template $template in $path"
  }
  set table [list [split $index ,] [split $values ,]]
  if {[llength [lindex $table 0]] != [llength [lindex $table 1]]} {
    error "link taps: the $kind table of clk in $path does not match its template"
  }
  dict set view_tables $corner $kind $table
  return $table
}
proc table_value {table at} {
  lassign $table index values
  set last [expr {[llength $index] - 2}]
  for {set point 0} {$point < $last && $at > [lindex $index [expr {$point + 1}]]} {incr point} {}
  set x0 [lindex $index $point]
  set x1 [lindex $index [expr {$point + 1}]]
  set y0 [lindex $values $point]
  set y1 [lindex $values [expr {$point + 1}]]
  return [expr {$y0 + ($y1 - $y0) * ($at - $x0) / ($x1 - $x0)}]
}
proc view_tree_delay {corner slew} {
  set delays [lmap kind {min_clock_tree_path max_clock_tree_path} {table_value [view_table $corner $kind] $slew}]
  return [expr {([lindex $delays 0] + [lindex $delays 1]) / 2.0}]
}

# The late transition of the rising clock edge at a pin.
proc pin_slew {pin scene} {
  with_output_to_variable text {report_checks -scene $scene -through $pin -path_delay max -fields slew -format full_clock -digits 3}
  set name [get_full_name $pin]
  foreach line [split $text \n] {
    if {[regexp {^\s*([-0-9.]+)\s+[-0-9.]+\s+[-0-9.]+ \^ (\S+) } $line -> slew at] && $at eq $name} {
      return $slew
    }
  }
  error "link taps: no rising clock edge at $name"
}

# Puts a delay stage between a tap buffer and the net that feeds it.
proc delay_tap {tap_name stage} {
  global block db top_delay_buffer
  set tap [$block findInst $tap_name]
  set input [[$tap findITerm A] getNet]
  set delay [odb::dbInst_create $block [$db findMaster $top_delay_buffer] ${tap_name}_delay_$stage]
  set net [odb::dbNet_create $block ${tap_name}_delay_${stage}_out]
  $net setSigType CLOCK
  $tap setDoNotTouch 0
  [$tap findITerm A] disconnect
  [$delay findITerm A] connect $input
  [$delay findITerm Y] connect $net
  [$tap findITerm A] connect $net
  $tap setDoNotTouch 1
  set box [$tap getBBox]
  $delay setLocation [$box xMin] [$box yMin]
  $delay setPlacementStatus PLACED
  $delay setDoNotTouch 1
}

# Clock pins of the registers below a link tap and its clock gate.
proc link_register_pins {tap_name gate} {
  set block [ord::get_db_block]
  set gated [[[$block findInst $gate] findITerm GCLK] getNet]
  set tap [[[$block findInst $tap_name] findITerm Y] getNet]
  set below [dict create]
  foreach {name depth} [concat [tree_nets_below $gated] [tree_nets_below $tap]] {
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
    error "link taps: no register below $tap_name"
  }
  return $pins
}

# The link bank among them: the registers that face the partition.
proc bank_pins {tap_name gate} {
  global link_banks
  set pins {}
  foreach pin [link_register_pins $tap_name $gate] {
    foreach pattern [dict get $link_banks $tap_name] {
      if {[string match $pattern [get_full_name $pin]]} {
        lappend pins $pin
        break
      }
    }
  }
  if {[llength $pins] == 0} {
    error "link taps: no link bank register below $tap_name"
  }
  return $pins
}

# Takes out the last delay stage that delay_tap put ahead of a tap.
proc undelay_tap {tap_name stages} {
  global block
  set tap [$block findInst $tap_name]
  set delay [$block findInst ${tap_name}_delay_[expr {$stages - 1}]]
  set input [[$delay findITerm A] getNet]
  set output [[$delay findITerm Y] getNet]
  $tap setDoNotTouch 0
  $delay setDoNotTouch 0
  [$tap findITerm A] disconnect
  odb::dbInst_destroy $delay
  odb::dbNet_destroy $output
  [$tap findITerm A] connect $input
  $tap setDoNotTouch 1
}

# The arrival of the partition's bank that an end stage faces: the clock pin's
# arrival at the top, plus the extracted arrival of that bank after the pin,
# which the partition's views carry for each corner for an ideal edge at the
# pin, plus what the pin's real edge adds to the tree. The end stages balance
# on it rather than on the partition's mean.
proc bank_latency {scene corner index} {
  global partition_dir partition partition_views
  set side [expr {$index == 0 ? "west" : "east"}]
  set path $partition_dir/${partition}_[dict get $partition_views $corner].banks
  set stream [open $path]
  set text [read $stream]
  close $stream
  if {![regexp -line "^$side (\\S+) " $text -> time]} {
    error "link taps: no $side bank in $path"
  }
  set pin [get_pins u_proc$index/clk]
  set edge [expr {[view_tree_delay $corner [pin_slew $pin $scene]] - [view_tree_delay $corner 0]}]
  return [expr {[pin_arrival $pin $scene] + $time + $edge}]
}

# The mean arrival of a link tap's bank less that of the partition's bank
# that it faces, at SS and at FF.
proc link_offsets {pins index} {
  set offsets {}
  foreach {scene corner} {slow SS fast FF} {
    lassign [arrival_spread $pins $scene] mean
    lappend offsets [expr {$mean - [bank_latency $scene $corner $index]}]
  }
  return $offsets
}
