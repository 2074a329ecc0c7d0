source flow/common/kit.tcl
pin_threads

read_db $::env(DB)

# PARASITICS
# The kit has one set of extraction rules, so one SPEF serves both corners.
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(SPEF)

# NETLIST
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[string match {TAPCELL*} [$master getName]] || [string match {FILLER*} [$master getName]] ||
        [string match {DECAP*} [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $::env(NETLIST)
