proc cells_of_masters {pattern masters} {
  set found {}
  foreach master $masters {
    foreach cell [get_cells -quiet -filter "ref_name == $master" $pattern] {
      lappend found $cell
    }
  }
  return $found
}

proc worst_slack_line {label args} {
  set paths [find_timing_paths -path_delay max {*}$args]
  if {[llength $paths] == 0} {
    return [format "%-28s no path" $label]
  }
  set path [lindex $paths 0]
  return [format "%-28s %8.1f ps  %s -> %s" $label [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# Writes the summary and the worst paths of a stage, at the loaded corner.
# groups: a list of {label options} for report_checks, such as the link or
# macro paths.
proc report_stage {stage_dir groups} {
  set summary $stage_dir/summary.rpt
  set stream [open $summary w]
  puts $stream [format "%-28s %8.1f ps" "worst setup slack" [worst_slack -max]]
  puts $stream [format "%-28s %8.1f ps" "total negative slack" [total_negative_slack -max]]
  puts $stream [format "%-28s %8.1f ps" "worst hold slack" [worst_slack -min]]
  foreach group $groups {
    lassign $group label options
    puts $stream [worst_slack_line $label {*}$options]
  }
  close $stream
  report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $stage_dir/setup.rpt
  foreach group $groups {
    lassign $group label options
    set stream [open $stage_dir/setup.rpt a]
    puts $stream "\n=== $label"
    close $stream
    report_checks -path_delay max -digits 1 {*}$options >> $stage_dir/setup.rpt
  }
  report_design_area
  report_cell_usage > $stage_dir/cells.rpt
  puts [exec cat $summary]
}

# Adds the overflow that the global router's congestion report lists to the
# stage's summary. The router writes no report where nothing overflows.
proc report_overflow {stage_dir} {
  set overflow 0
  set gcells 0
  if {[file exists $stage_dir/congestion.rpt]} {
    set stream [open $stage_dir/congestion.rpt]
    foreach line [split [read $stream] \n] {
      if {[regexp {congestion:(\d+)} $line -> tracks]} {
        incr overflow $tracks
        incr gcells
      }
    }
    close $stream
  }
  set stream [open $stage_dir/summary.rpt a]
  puts $stream [format "%-28s %8d tracks on %d gcells" "global route overflow" $overflow $gcells]
  close $stream
  puts "global route overflow: $overflow tracks on $gcells gcells"
}
