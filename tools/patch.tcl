array set opt $argv

# LIBRARIES
# Only the spare groups' gate types may be used.
read_liberty {*}$opt(-libs)
set_dont_use *
unset_dont_use $opt(-cells)

# BUILD
read_rtl -top $opt(-top) $opt(-rtl)
synthesize
report_cell_usage > $opt(-out).cells
write_netlist $opt(-out)
