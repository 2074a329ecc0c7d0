source flow/common/kit.tcl
source flow/forestay_fec/settings.tcl
pin_threads

set build_dir build
if {[info exists ::env(BUILD)]} {
  set build_dir $::env(BUILD)
}
set flat_dir $build_dir/flat
if {[info exists ::env(FLAT_DIR)]} {
  set flat_dir $::env(FLAT_DIR)
}
set mode $::env(MODE)
set corner [string toupper $::env(CORNER)]
set report_dir $flat_dir/${mode}_[string tolower $corner]
file mkdir $report_dir

# The partition's settings are read in an interpreter of their own, because
# they share names such as design and macro_masters with the top's.
set reader [interp create]
$reader eval {source flow/window_proc/settings.tcl}
set partition_macros [$reader eval {set macro_masters}]
set pin_sides [$reader eval {set pin_sides}]
interp delete $reader
set macro_cells [lsort -unique [concat $macro_masters $partition_macros]]

# LIBRARIES AND NETLISTS
read_kit_libs $corner $macro_cells
read_verilog $flat_dir/$partition.v
read_verilog $flat_dir/$design.v
link_design -hier $design
set partitions [get_cells -filter "ref_name == $partition" $partition_pattern]
if {[llength $partitions] == 0} {
  error "flat timing: no instance of $partition in $design"
}
set partition_names [lmap instance $partitions {get_full_name $instance}]

# PARASITICS
read_spef $flat_dir/$design.spef
foreach instance $partitions {
  read_spef -path [get_full_name $instance] $flat_dir/$partition.spef
}

# CONSTRAINTS
# The port budgets count from the mean arrival of the built tree, as in the
# route stage.
set ::clock_tree_built 1
set sdc_prefix flow/constraints/$design
if {[info exists ::env(FLAT_SDC_PREFIX)]} {
  set sdc_prefix $::env(FLAT_SDC_PREFIX)
}
read_sdc $sdc_prefix.$mode.sdc
set_propagated_clock [all_clocks]

# The top's crossing exceptions match its own instances only, and the
# partition's constraints are not read here. Each copy therefore gets the
# crossing exceptions of the partition's shared constraints again, or its
# synchronizers would be timed for hold like plain paths.
foreach instance $partitions {
  set prefix [get_full_name $instance]
  set synchronizers [get_pins $prefix/*u_apply.u_*_sync.meta*/D]
  set_max_delay 1000 -ignore_clock_latency -from [all_clocks] -to $synchronizers
  set_false_path -hold -from [all_clocks] -to $synchronizers
  set snapshot [get_cells $prefix/*u_apply.snapshot*]
  set pending [get_pins [list $prefix/*u_apply.pending_values*/D $prefix/*u_apply.reload_values*/D]]
  set_max_delay 1000 -ignore_clock_latency -from $snapshot -to $pending
  set_false_path -hold -from $snapshot -to $pending
}

# The check-state memory has a typical view only, like the register files,
# but only the partition's constraints give it their derate.
set typical_only [get_lib_cells */fakeram7_64x256]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late -cell_delay 1.10 $typical_only

# SUMMARY ROWS
# Each row is a kind, a name, a value and its unit, then free text. The row
# count closes the file, so that a cut report is seen.
set summary [open $report_dir/summary.rpt w]
set row_count 0
puts $summary "flat $design mode $mode corner $corner"
proc row {kind name value unit {detail ""}} {
  global summary row_count
  if {[string is double -strict $value] && ![string is integer -strict $value]} {
    set value [format %.1f $value]
  }
  puts $summary [string trimright [format "%-10s %-20s %9s %-5s %s" $kind $name $value $unit $detail]]
  incr row_count
}

proc worst_path {delay pins} {
  set paths [find_timing_paths -path_delay $delay -through $pins -sort_by_slack]
  if {[llength $paths] == 0} {
    return {none "no path"}
  }
  set path [lindex $paths 0]
  list [get_property $path slack] \
    "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
}

# ANNOTATION
# Drivers without parasitics are counted only where their net reaches
# another pin. The extraction skips nets with a driver alone.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {$net ne "" && [llength [get_pins -of_objects $net]] > 1} {
    incr unannotated
    puts "unannotated: $name"
  }
}
row drivers unannotated $unannotated count

# WHOLE DESIGN
# Paths between registers and macros are judged here. A port's budget counts
# from the mean clock arrival of its own level, which the top's sign-off
# reads over the top's registers and this session over the whole hierarchy,
# so port paths are reported apart and judged by each level's own sign-off.
proc internal_slack {delay} {
  set worst ""
  set total 0.0
  foreach path [find_timing_paths -path_delay $delay -group_path_count 20000 -endpoint_path_count 1 -sort_by_slack] {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    if {[string first / $start] < 0 || [string first / $end] < 0} {
      continue
    }
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
    }
  }
  if {$worst eq ""} {
    error "flat timing: no path between registers for $delay"
  }
  return [list $worst $total]
}
lassign [internal_slack max] worst total
row setup all $worst ps
row setup_tns all $total ps
lassign [internal_slack min] worst total
row hold all $worst ps
row hold_tns all $total ps
row setup ports [worst_slack -max] ps "every path, ports included"
row hold ports [worst_slack -min] ps "every path, ports included"
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $report_dir/setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $report_dir/hold.rpt

# PARTITION BOUNDARIES
# A boundary between neighbours is named by the partition pins on it, so a
# path is caught once on the side where it crosses. The top's units west
# and east of the row carry labels only, since the top netlist is flat.
proc side_pins {instance side direction} {
  global pin_sides
  set pins {}
  foreach prefix [dict get $pin_sides $side] {
    foreach pin [get_pins -quiet -filter "direction == $direction" [get_full_name $instance]/$prefix*] {
      lappend pins $pin
    }
  }
  return $pins
}

set boundaries {}
set units [concat u_input $partition_names u_output]
foreach instance $partitions {
  set name [get_full_name $instance]
  set west [lindex $units [expr {[lsearch $units $name] - 1}]]
  lappend boundaries "$west>$name" [side_pins $instance west input]
  lappend boundaries "$name>$west" [side_pins $instance west output]
}
set last [lindex $partitions end]
lappend boundaries "[get_full_name $last]>u_output" [side_pins $last east output]
lappend boundaries "u_output>[get_full_name $last]" [side_pins $last east input]
foreach instance $partitions {
  set name [get_full_name $instance]
  lappend boundaries "top>$name" [side_pins $instance south input]
  lappend boundaries "$name>top" [side_pins $instance south output]
}

foreach {delay kind report} {max setup setup.rpt min hold hold.rpt} {
  foreach {name pins} $boundaries {
    if {[llength $pins] == 0} {
      row $kind $name none ps "no pins"
      continue
    }
    lassign [worst_path $delay $pins] slack detail
    row $kind $name $slack ps $detail
    set stream [open $report_dir/$report a]
    puts $stream "\n=== $kind across $name"
    close $stream
    report_checks -path_delay $delay -through $pins -digits 1 >> $report_dir/$report
  }
}

# CLOCK ARRIVAL
# A register's latency is taken midway between its early and late arrival,
# so the derates and the early and late slews do not count as skew.
if {[llength [all_registers -fall_clock [all_clocks] -edge_triggered]]} {
  error "flat timing: falling-edge registers, whose arrival is not read here"
}
proc latency {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}
}

set flops {}
foreach clock [all_clocks] {
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set reference [get_property [get_cells -of_objects $pin] ref_name]
    if {$reference ni $macro_cells && ![string match ICG* $reference]} {
      dict set flops [get_name $clock] [get_full_name $pin] [latency $pin]
    }
  }
}

# A write clock has no arc to an output, so the macros' clock pins are
# found by the clocks that reach them.
set macro_pins {}
foreach master $macro_cells {
  foreach cell [get_cells -hierarchical -quiet -filter "ref_name == $master" *] {
    foreach pin [get_pins -filter "direction == input" -of_objects $cell] {
      if {[llength [get_property $pin clocks]]} {
        lappend macro_pins [list $pin [latency $pin]]
      }
    }
  }
}

proc unit_of {pin} {
  global partition_names
  set instance [lindex [split $pin /] 0]
  return [expr {$instance in $partition_names ? $instance : "top"}]
}

set clock_report [open $report_dir/clock.rpt w]
puts $clock_report [format "%-10s %-10s %8s %9s %9s %9s" clock unit registers min mean max]
dict for {clock_name pins} $flops {
  set ranked [lsort -real -stride 2 -index 1 $pins]
  set first [lindex $ranked 1]
  set latest [lindex $ranked end]
  row skew $clock_name [expr {$latest - $first}] ps [format "%.1f to %.1f ps over %d registers, %s to %s" \
    $first $latest [dict size $pins] [lindex $ranked 0] [lindex $ranked end-1]]
  set by_unit {}
  dict for {pin latency} $pins {
    dict lappend by_unit [unit_of $pin] $latency
  }
  foreach unit [lsort [dict keys $by_unit]] {
    set values [dict get $by_unit $unit]
    puts $clock_report [format "%-10s %-10s %8d %9.1f %9.1f %9.1f" $clock_name $unit [llength $values] \
      [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
      [tcl::mathfunc::max {*}$values]]
  }
}

# LINK BANKS
# A bank is the edge registers of one side of a unit. The end stages name
# theirs after the partition ports they face.
set core_flops [dict get $flops clk]
proc bank_latencies {patterns} {
  global core_flops
  set values {}
  dict for {pin latency} $core_flops {
    foreach pattern $patterns {
      if {[string match $pattern $pin]} {
        lappend values $latency
        break
      }
    }
  }
  return $values
}

set banks [dict create u_input {u_input.fwd_out_*} u_output {u_output.link_* u_output.srv_*}]
puts $clock_report "\n[format "%-20s %8s %9s %9s %9s %9s %9s" "link banks" registers "west min" "west max" "east min" "east max" spread]"
foreach west [lrange $units 0 end-1] east [lrange $units 1 end] {
  set west_patterns [expr {[dict exists $banks $west] ? [dict get $banks $west] :
    [lmap prefix [dict get $pin_sides east] {string cat $west/ $prefix *}]}]
  set east_patterns [expr {[dict exists $banks $east] ? [dict get $banks $east] :
    [lmap prefix [dict get $pin_sides west] {string cat $east/ $prefix *}]}]
  set west_values [bank_latencies $west_patterns]
  set east_values [bank_latencies $east_patterns]
  if {[llength $west_values] == 0 || [llength $east_values] == 0} {
    error "flat timing: no link bank registers between $west and $east"
  }
  set all_values [concat $west_values $east_values]
  set spread [expr {[tcl::mathfunc::max {*}$all_values] - [tcl::mathfunc::min {*}$all_values]}]
  set offset [expr {[tcl::mathop::+ {*}$east_values] / [llength $east_values] -
    [tcl::mathop::+ {*}$west_values] / [llength $west_values]}]
  row bank "$west|$east" $spread ps [format "%.1f to %.1f ps west, %.1f to %.1f ps east" \
    [tcl::mathfunc::min {*}$west_values] [tcl::mathfunc::max {*}$west_values] \
    [tcl::mathfunc::min {*}$east_values] [tcl::mathfunc::max {*}$east_values]]
  row bank_mean "$west|$east" $offset ps "east mean less west mean"
  puts $clock_report [format "%-20s %8d %9.1f %9.1f %9.1f %9.1f %9.1f" "$west|$east" [llength $all_values] \
    [tcl::mathfunc::min {*}$west_values] [tcl::mathfunc::max {*}$west_values] \
    [tcl::mathfunc::min {*}$east_values] [tcl::mathfunc::max {*}$east_values] $spread]
}

# MACRO CLOCK LAG
# The lag of a macro clock pin is its latency less that of each register
# that drives the pins it samples. A clock pin samples the inputs that share
# its name's prefix (rclk the r pins, wclk the w pins, clk all).
set all_flops {}
dict for {clock_name pins} $flops {
  set all_flops [dict merge $all_flops $pins]
}
set lags {}
puts $clock_report "\n[format "%-50s %9s %9s %9s %9s" "macro clock pin" latency drivers "lag min" "lag max"]"
foreach entry $macro_pins {
  lassign $entry clock_pin latency
  set clock_port [get_property $clock_pin lib_pin_name]
  set prefix [string range $clock_port 0 end-3]
  set inputs {}
  foreach pin [get_pins -filter "direction == input" -of_objects [get_cells -of_objects $clock_pin]] {
    set port [get_property $pin lib_pin_name]
    if {$port ne $clock_port && [string match $prefix* $port]} {
      lappend inputs $pin
    }
  }
  set drivers {}
  foreach pin [get_fanin -to $inputs -startpoints_only] {
    set name [get_full_name $pin]
    if {[dict exists $all_flops $name]} {
      lappend drivers [expr {$latency - [dict get $all_flops $name]}]
    }
  }
  if {[llength $drivers] == 0} {
    continue
  }
  set least [tcl::mathfunc::min {*}$drivers]
  set most [tcl::mathfunc::max {*}$drivers]
  set name [get_full_name $clock_pin]
  dict lappend lags [unit_of $name] $least $most
  puts $clock_report [format "%-50s %9.1f %9d %9.1f %9.1f" $name $latency [llength $drivers] $least $most]
}
dict for {unit values} $lags {
  row lag_min $unit [tcl::mathfunc::min {*}$values] ps "least lag of a macro clock pin after its drivers"
  row lag_max $unit [tcl::mathfunc::max {*}$values] ps
}
close $clock_report

# RUN
set status [open /proc/self/status]
regexp {VmHWM:\s+(\d+) kB} [read $status] -> peak_kb
close $status
row runtime session [sta::elapsed_run_time] s
row memory peak [expr {$peak_kb / 1024.0}] MB
puts $summary "end rows $row_count"
close $summary
puts [exec cat $report_dir/summary.rpt]
