# Checks that stop the landing flow after global placement. Each failure is an error,
# so that the stage's make target fails.

# CONSTRAINTS
proc check_constraints {sdc} {
  with_output_to_variable sdc_log { read_sdc $sdc }
  foreach line [split $sdc_log "\n"] {
    if {[regexp -nocase {not found|matches nothing|no objects matched} $line]} {
      error "constraint matches nothing: $line"
    }
  }
  # The check lists each unconstrained or unclocked pin, and nothing on a clean design.
  with_output_to_variable setup_log { check_setup -verbose -unconstrained_endpoints -no_clock }
  set pins [lsearch -all -inline -not -regexp [split $setup_log "\n"] {^\s*$}]
  if {[llength $pins]} {
    error "[llength $pins] unconstrained or unclocked endpoints, the first [lindex $pins 0]"
  }
}

# MACROS
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set boxes [list]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      error "macro $name is not fixed ([$inst getPlacementStatus])"
    }
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
      error "macro $name lies outside the core"
    }
    if {[$inst getOrient] ni {R0 MY MX R180}} {
      error "macro $name has orientation [$inst getOrient]"
    }
    foreach other $boxes {
      lassign $other other_name ox0 oy0 ox1 oy1
      if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
        error "macro $name overlaps $other_name"
      }
    }
    lappend boxes [list $name $x0 $y0 $x1 $y1]
  }
  if {[llength $boxes] == 0} {
    error "no macro found"
  }
  puts "macros: [llength $boxes] fixed inside the core, no overlap"
}

# SUPPLIES
proc check_supplies {nets} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
      set type [[$term getMTerm] getSigType]
      if {$type in {POWER GROUND} && [$term getNet] == "NULL"} {
        error "supply pin [$inst getName]/[[$term getMTerm] getName] is unconnected"
      }
    }
  }
  foreach net $nets {
    check_power_grid -net $net -floorplanning
  }
  puts "supplies: every supply pin connected, grid of $nets in one piece"
}
