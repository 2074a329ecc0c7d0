source flow/common/kit.tcl
source flow/common/scan.tcl
source eco/settings.tcl

set a1_dir build/forestay_fec_a1
set scratch_dir $a1_dir/scratch
file mkdir $scratch_dir $a1_dir/eco
pin_threads

# The held nets become special wiring, which only a session read from DEF
# takes, so the revision starts from the tapeout database's DEF.
read_kit_lefs [concat $macro_masters $block_lefs]
read_def build/$revision/final/$revision.def
set block [ord::get_db_block]
set db [ord::get_db]
source $a1_dir/patch/patch_cells.tcl

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc leaf_iterm {leaf} {
  set block [ord::get_db_block]
  set cut [string last / $leaf]
  set inst [$block findInst [string range $leaf 0 [expr {$cut - 1}]]]
  if {$inst eq "NULL"} {
    error "a1: no instance for $leaf"
  }
  set iterm [$inst findITerm [string range $leaf [expr {$cut + 1}] end]]
  if {$iterm eq "NULL"} {
    error "a1: no pin for $leaf"
  }
  return $iterm
}

# POINTS
# A changed register input takes the patch ahead of any hold cell or buffer
# that serves it alone, so that its hold stays as it was.
proc drive_point {point} {
  set iterm [leaf_iterm $point]
  while 1 {
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} {
      return $iterm
    }
    set master [[$driver getInst] getMaster]
    if {![regexp {^(BUF|HB)} [$master getName]]} {
      return $iterm
    }
    set iterm [[$driver getInst] findITerm A]
  }
}

# SPARES
# Spare gates by kind and spare flops by clock, each with its place. A spare
# whose pins the held wiring shuts in was found by an earlier round of this
# stage and is left out.
set blocked [dict create]
if {[file exists $a1_dir/eco/blocked_spares.txt]} {
  foreach name [split [string trim [read [set stream [open $a1_dir/eco/blocked_spares.txt]]]] \n] {
    dict set blocked $name 1
  }
  close $stream
}
set free_gates [dict create]
set free_flops [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_g\d+_([a-z0-9]+)_\d+$} [$inst getName] -> kind] || [dict exists $blocked [$inst getName]]} {
    continue
  }
  if {$kind eq "dff"} {
    dict lappend free_flops [clock_port_of [$inst findITerm CLK]] $inst
  } elseif {$kind ni {tielo tiehi}} {
    dict lappend free_gates $kind $inst
  }
}

proc take_nearest {pool key x y} {
  upvar $pool free
  if {![dict exists $free $key] || [llength [dict get $free $key]] == 0} {
    error "a1: no spare $key left"
  }
  set best ""
  set best_distance ""
  foreach inst [dict get $free $key] {
    lassign [centre $inst] ix iy
    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  dict set free $key [lsearch -all -inline -not -exact [dict get $free $key] $best]
  return $best
}

# Where a source stands: a leaf's instance, a port's pin, or a spare already taken.
proc source_place {source} {
  global taken block
  if {[regexp {^(cell|new):(.*)$} $source -> kind name]} {
    if {[dict exists $taken $source]} {
      return [centre [dict get $taken $source]]
    }
    return ""
  }
  if {[regexp {^old:(.*)$} $source -> point]} {
    return [centre [[drive_point $point] getInst]]
  }
  if {[regexp {^port:(.*)$} $source -> name]} {
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  if {[regexp {^tie:} $source]} {
    return ""
  }
  return [centre [[leaf_iterm $source] getInst]]
}

proc middle_of {points} {
  set points [lsearch -all -inline -not -exact $points ""]
  if {[llength $points] == 0} {
    return ""
  }
  set x 0
  set y 0
  foreach point $points {
    lassign $point px py
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# PICKING
# New registers take the spare flop of their clock nearest to the sources of
# their data, then each gate, sources first, the spare of its kind nearest to
# what it joins: its sources and, for a gate that drives a register, that
# register.
set taken [dict create]
set sources_of [dict create]
set kind_of [dict create]
foreach entry $patch_cells {
  lassign $entry name kind pins
  dict set kind_of cell:$name $kind
  dict set sources_of cell:$name [dict values $pins]
}
set drives_to [dict create]
foreach entry $patch_drives {
  lassign $entry point kind source
  dict set drives_to $source $point
}
proc cone_leaves {source} {
  global sources_of
  if {![dict exists $sources_of $source]} {
    return [list $source]
  }
  set leaves {}
  foreach next [dict get $sources_of $source] {
    lappend leaves {*}[cone_leaves $next]
  }
  return $leaves
}
foreach entry $patch_registers {
  lassign $entry register clock
  set points {}
  foreach entry $patch_drives {
    lassign $entry point kind source
    if {$point eq "$register/D"} {
      foreach leaf [lsort -unique [cone_leaves $source]] {
        if {![regexp {^(new|tie):} $leaf]} {
          lappend points [source_place $leaf]
        }
      }
    }
  }
  lassign [middle_of $points] x y
  set flop [take_nearest free_flops $clock $x $y]
  dict set taken new:$register $flop
  puts "a1: $register takes [$flop getName] on $clock"
}
set pending [dict keys $kind_of]
while {[llength $pending]} {
  set next {}
  foreach source $pending {
    set ready 1
    foreach input [dict get $sources_of $source] {
      if {[regexp {^cell:} $input] && ![dict exists $taken $input]} {
        set ready 0
      }
    }
    if {!$ready} {
      lappend next $source
      continue
    }
    set points [lmap input [dict get $sources_of $source] {source_place $input}]
    if {[dict exists $drives_to $source]} {
      set point [dict get $drives_to $source]
      set register [file dirname $point]
      if {[dict exists $taken new:$register]} {
        lappend points [centre [dict get $taken new:$register]]
      } else {
        lappend points [centre [[drive_point $point] getInst]]
      }
    }
    lassign [middle_of $points] x y
    dict set taken $source [take_nearest free_gates [dict get $kind_of $source] $x $y]
  }
  if {[llength $next] == [llength $pending]} {
    error "a1: the patch cells form a loop"
  }
  set pending $next
}

# CONNECTIONS
# Every net that gains or loses a pin is routed again; the others keep their wiring.
set changed [dict create]
proc note_net {net} {
  global changed
  if {$net ne "NULL"} {
    dict set changed [$net getName] 1
  }
}
proc rewire {iterm net} {
  note_net [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  note_net $net
}
proc output_of {inst} {
  global block
  set iterm [$inst findITerm [expr {[regexp {^SDF} [[$inst getMaster] getName]] ? "QN" : "Y"}]]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block a1_[$inst getName]]
    $iterm connect $net
  }
  return $net
}
proc tie_net {inst level} {
  global block
  regexp {^(spare_g\d+)_} [$inst getName] -> group
  set tie [$block findInst ${group}_tie[expr {$level ? "hi" : "lo"}]_0]
  return [output_of_tie $tie [expr {$level ? "H" : "L"}]]
}
proc output_of_tie {tie pin} {
  global block
  set iterm [$tie findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block a1_[$tie getName]]
    $iterm connect $net
  }
  return $net
}
proc source_net {source sink} {
  global taken block
  if {[regexp {^(cell|new):} $source]} {
    return [output_of [dict get $taken $source]]
  }
  if {[regexp {^old:(.*)$} $source -> point]} {
    global old_nets
    return [dict get $old_nets $point]
  }
  if {[regexp {^tie:([01])$} $source -> level]} {
    return [tie_net $sink $level]
  }
  if {[regexp {^port:(.*)$} $source -> name]} {
    return [[$block findBTerm $name] getNet]
  }
  return [[leaf_iterm $source] getNet]
}

set old_nets [dict create]
foreach entry $patch_drives {
  lassign $entry point kind source
  if {$kind ne "new"} {
    dict set old_nets $point [[drive_point $point] getNet]
  }
}
set used {}
foreach entry $patch_cells {
  lassign $entry name kind pins
  set inst [dict get $taken cell:$name]
  lappend used [$inst getName]
  note_net [output_of $inst]
  dict for {pin source} $pins {
    rewire [$inst findITerm $pin] [source_net $source $inst]
  }
}
foreach entry $patch_drives {
  lassign $entry point kind source
  set register [file dirname $point]
  if {$kind eq "new"} {
    set flop [dict get $taken new:$register]
    lappend used [$flop getName]
    note_net [output_of $flop]
    rewire [$flop findITerm D] [source_net $source $flop]
  } else {
    rewire [drive_point $point] [source_net $source ""]
  }
}

# LONG NETS OF SPARE DRIVERS
# A spare cell's output is a weak drive: the spare flop that holds unsat_seen
# drove four loads over 120 um from its QN, and at SS its far loads reached
# 321.1 ps of slew against the 320 ps limit (sign-off of commit dac8f91).
# Such a net reaches the limit at about 120 um of wire; each changed net that a
# used spare drives and whose pins span more than half of that (half-perimeter
# of their box) is driven instead through the free spare buffer (BUFx2) nearest
# to its driver: the driver feeds the buffer alone and the buffer every load.
set buffer_span 60.0
set buffered 0
foreach source [dict keys $taken] {
  set driver [dict get $taken $source]
  set net [output_of $driver]
  set loads {}
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [centre [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
    if {[$iterm getInst] ne $driver && [$iterm getIoType] eq "INPUT"} {
      lappend loads $iterm
    }
  }
  set span [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
  if {$span <= $buffer_span || [llength $loads] == 0} {
    continue
  }
  lassign [centre $driver] x y
  set buffer [take_nearest free_gates buf $x $y]
  dict set taken buffer:[$net getName] $buffer
  lappend used [$buffer getName]
  set buffered_net [output_of $buffer]
  note_net $buffered_net
  foreach iterm $loads {
    rewire $iterm $buffered_net
  }
  rewire [$buffer findITerm A] $net
  incr buffered
  puts [format "a1: %s spans %.1f um to %d loads, driven through %s" [$net getName] $span [llength $loads] [$buffer getName]]
}
puts "a1: $buffered nets driven through spare buffers"

# RECORD
set stream [open $a1_dir/eco/used_spares.txt w]
puts $stream "# Spare cells that the first metal revision uses."
foreach name [lsort $used] {
  puts $stream $name
}
close $stream
set stream [open $a1_dir/eco/picks.txt w]
dict for {source inst} $taken {
  lassign [centre $inst] x y
  puts $stream [format "%-50s %-24s %-24s %8.2f %8.2f" $source [$inst getName] [[$inst getMaster] getName] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
close $stream
set stream [open $a1_dir/eco/changed_nets.txt w]
foreach name [lsort [dict keys $changed]] {
  puts $stream $name
}
close $stream
puts "a1: [llength $used] spares used, [dict size $changed] nets changed"

# HELD WIRING
# Every net that the patch leaves alone turns into special wiring, shape for
# shape, so that the router treats it as fixed metal and moves none of it.
set held 0
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[dict exists $changed [$net getName]] || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    $net setSpecial
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    set box [$shape getBox]
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "a1: $held nets held as special wiring"

# ROUTE
# The changed nets route on the lower layers alone, so that the upper masks
# stay as they are.
set_routing_layers -signal $a1_signal_layers
global_route
set_thread_count [expr {[info exists ::env(PNR_THREADS)] ? $::env(PNR_THREADS) : 4}]
if {[catch {detailed_route -output_drc $scratch_dir/drc.rpt -verbose 1} message]} {
  if {$message ne "DRT-0073"} {
    error $message
  }
  puts "a1: a used spare has no pin access under the held wiring and is left out of the next round"
  exit 3
}
write_def $scratch_dir/forestay_fec_a1.def
