source flow/common/kit.tcl
source eco/settings.tcl
source eco/reports.tcl
pin_threads

# One mode a session: DB, SDC and the table's folder REPORT_DIR come from the
# caller, and PARASITICS is estimated (from placement) or extracted.
set ::clock_tree_built 1
set views [lmap corner {SS FF} {string cat $partition_dir/${partition}_ [dict get $partition_views $corner] .lib}]
open_stage_corners $::env(DB) [concat $macro_masters [lindex $views 0]] [concat $macro_masters [lindex $views 1]] \
  $::env(SDC)
if {$::env(PARASITICS) eq "extracted"} {
  extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}
# The budgets' reference register is chosen again on these wires.
read_sdc $::env(SDC)

set moved_ports [concat $north_ports [lsort -dictionary [lmap port [get_ports ${north_bus}*] {get_full_name $port}]]]
regexp {\.(\w+)\.sdc$} $::env(SDC) -> mode
file mkdir $::env(REPORT_DIR)
port_table $::env(REPORT_DIR)/ports_$mode.rpt [core_ports $moved_ports]
group_summary $::env(REPORT_DIR)/summary_$mode.rpt $moved_ports
puts [exec cat $::env(REPORT_DIR)/summary_$mode.rpt]
