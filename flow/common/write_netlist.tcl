read_db $::env(DB)
set physical_only [list]
foreach master [[ord::get_db] getLibs] {
  foreach cell [$master getMasters] {
    if {[string match "TAPCELL*" [$cell getName]] || [string match "FILLER*" [$cell getName]] || [string match "DECAP*" [$cell getName]]} {
      lappend physical_only [$cell getName]
    }
  }
}
write_verilog -remove_cells $physical_only $::env(NETLIST)
