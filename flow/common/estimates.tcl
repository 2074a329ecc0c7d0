# CLOCK WIRES ON GLOBAL ROUTES
# The estimate on global routes prices the tree's wires without their wider
# spacing: on release 1.0's routed partition it read the clock's mean arrival
# 34 ps later at SS than extraction did, where the placement estimate read it
# 10.5 ps later and came within 8.5 ps of extraction at every tap at FF. So
# the stages on global routes give the clock nets the placement estimate and
# every other net the estimate on its global route.

# Writes the placement estimate of the clock nets, one SPEF for each scene,
# into dir, and returns {scene file ...}.
proc save_clock_parasitics {dir} {
  file mkdir $dir
  estimate_parasitics -placement -spef_file $dir/placement.spef
  set clock_nets [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      dict set clock_nets [$net getName] 1
    }
  }
  set files {}
  foreach scene {slow fast} {
    set stream [open $dir/placement_$scene.spef]
    set text [read $stream]
    close $stream
    set first [string first "\n*D_NET " $text]
    if {$first < 0} {
      error "estimates: no net in $dir/placement_$scene.spef"
    }
    set head [string range $text 0 $first]
    set names [dict create]
    foreach line [split $head \n] {
      if {[regexp {^(\*\d+) (\S+)$} $line -> key name]} {
        dict set names $key [string map {\\ {}} $name]
      }
    }
    set kept 0
    set stream [open $dir/clock_$scene.spef w]
    puts -nonewline $stream $head
    foreach chunk [split [string map [list "\n*D_NET " "\n\x01*D_NET "] [string range $text $first+1 end]] \x01] {
      set key [lindex [split $chunk] 1]
      set name [expr {[dict exists $names $key] ? [dict get $names $key] : [string map {\\ {}} $key]}]
      if {[dict exists $clock_nets $name]} {
        puts -nonewline $stream $chunk
        incr kept
      }
    }
    close $stream
    if {$kept != [dict size $clock_nets]} {
      error "estimates: $kept of [dict size $clock_nets] clock nets found in $dir/placement_$scene.spef"
    }
    lappend files $scene $dir/clock_$scene.spef
  }
  return $files
}

# The estimate on global routes, with the clock nets' placement estimate read
# over it from the files of save_clock_parasitics.
proc estimate_routes {files} {
  estimate_parasitics -global_routing
  foreach {scene file} $files {
    read_spef -corner $scene $file
  }
}
