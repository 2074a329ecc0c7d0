array set opt {-blackbox {} -dont_use {} -allow {} -threads 4 -figures {} -defines {}}
array set opt $argv
set top $opt(-top)
set out $opt(-out)
file mkdir $out

set_thread_count $opt(-threads)

# LIBRARIES
read_liberty {*}$opt(-libs)
read_liberty {*}$opt(-macros)
set_dont_use $opt(-dont_use)
if {[llength $opt(-allow)]} { unset_dont_use $opt(-allow) }

# SOURCES
set rtl_options [list -top $top -ignore_assertions]
foreach module $opt(-blackbox) { lappend rtl_options -blackbox $module }
foreach define $opt(-defines) { lappend rtl_options -define $define }
read_rtl {*}$rtl_options {*}$opt(-rtl)

# REGISTERS
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ESTIMATE
if {[llength $opt(-figures)]} { set_layout_estimate -figures $opt(-figures) }

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $opt(-sdc)

# Instantiated clock gates are held as placed, since one with a constant enable would go.
set gates [get_cells -filter "ref_name =~ ICG*"]
if {[llength $gates]} { set_dont_touch $gates }

# So is the reset synchronizer's test-mode bypass, whose kit cells keep the raw
# reset off the synchronized path while test_mode is 0.
set bypass [get_cells -hierarchical -filter "name =~ *u_bypass_*"]
if {[llength $bypass]} { set_dont_touch $bypass }

# BUILD
synthesize -stages $out/stages

# REPORTS
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 -format end > $out/endpoints.txt
report_checks -path_count 5 > $out/paths.txt
report_check_types > $out/electrical.txt
report_self_check > $out/self_check.txt
write_register_record $out/registers.tsv

# NETLIST
write_netlist $out/$top.v
file mkdir $out/reference
write_reference -findings $out/reference.findings $out/reference/$top.v
