# Each landing check must fail on a bad input. The placed partition is loaded and
# spoiled in memory, one fault for each check, and every check must raise an error.
source flow/common/kit.tcl
source flow/window_proc/settings.tcl
source flow/common/landing_checks.tcl
pin_threads

open_stage build/$design/global_place/$design.odb SS $macro_masters $func_sdc
set scratch $::env(SCRATCH)
file mkdir $scratch
set missed 0

proc expect_failure {label script} {
  global missed
  if {[catch {uplevel 1 $script} message]} {
    puts "caught $label: $message"
  } else {
    puts "MISSED $label"
    incr missed
  }
}

# A constraint on a port that does not exist.
set bad_sdc $scratch/bad.sdc
set stream [open $bad_sdc w]
puts $stream "source $func_sdc"
puts $stream "set_input_delay 100 -clock clk \[get_ports no_such_port\]"
close $stream
expect_failure "constraint that matches nothing" { check_constraints $bad_sdc }

# A register whose clock pin is taken off the clock net.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match "SDFH*" [[$inst getMaster] getName]]} {
    [$inst findITerm CLK] disconnect
    break
  }
}
expect_failure "unclocked endpoint" { check_constraints $func_sdc }

# One macro moved onto another.
set macros [list]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set first [lindex $macros 0]
set second [lindex $macros 1]
set place [$first getLocation]
$first setPlacementStatus PLACED
$second setPlacementStatus PLACED
$second setLocation [lindex $place 0] [lindex $place 1]
$first setPlacementStatus FIRM
$second setPlacementStatus FIRM
expect_failure "illegal macro" { check_macros }

# One supply pin taken off its net.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set term [$inst findITerm VDD]
  if {$term != "NULL"} {
    $term disconnect
    break
  }
}
expect_failure "unconnected supply" { check_supplies {VDD VSS} }

if {$missed} {
  error "$missed landing checks passed a bad input"
}
puts "every landing check failed on its bad input"
