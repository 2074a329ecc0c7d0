# OPENRCX EXTRACTION
# Run by stock OpenROAD on a routed DEF: extracts the wires with OpenRCX and
# the kit's rules, as the sign-off's parasitics are made, and writes one SPEF
# that serves every corner. The router's own extraction reads long repeated
# clock spines faster than OpenRCX (see the route stage of the top), so the
# last hold repair of a level is judged on this SPEF.
#   EXTRACT_DEF    the routed DEF
#   EXTRACT_LEFS   the LEFs, technology first, as a Tcl list
#   EXTRACT_SPEF   the SPEF to write
set platform_dir $::env(FLOW_HOME)/platforms/asap7
foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# The technology LEF gives the cut layers no resistance; the platform's RC
# settings give each one a resistance per cut (in kilohms), which OpenRCX
# takes from the technology layer.
set tech [ord::get_db_tech]
set stream [open $platform_dir/setRC.tcl]
set cuts 0
foreach line [split [read $stream] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name kilohms]} {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
      error "openrcx: the platform's RC settings name a via layer $name that the technology lacks"
    }
    $layer setResistance [expr {$kilohms * 1000.0}]
    incr cuts
  }
}
close $stream
if {$cuts == 0} {
  error "openrcx: no via resistance found in $platform_dir/setRC.tcl"
}
puts "openrcx: resistance set on $cuts cut layers"

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
puts "openrcx: wrote $::env(EXTRACT_SPEF)"
