# HOLD ON OPENRCX PARASITICS
# The router's own extraction and OpenRCX, which makes the sign-off's
# parasitics, part at long repeated clock spines: on the top of run r28 the
# output link bank's clock, behind the east link tap's repeaters, read 13.3 ps
# later at FF on OpenRCX's wires than on the router's, the top's own tap 5.6 ps
# later, and seven ends that the route stage read at +6.1 ps or better missed
# hold by 1.8 ps at sign-off. The last hold repair of a routed level is
# therefore judged on an OpenRCX SPEF: the routed layout is written as DEF,
# stock OpenROAD extracts it (flow/common/openrcx.tcl, started by the command
# in EXTRACT_RUN), and the SPEF is read for both corners.

# The LEFs behind a level of the top: technology, cells, and the macros'.
proc kit_lef_files {macros} {
  global platform_dir vt_tags
  set files [list $platform_dir/lef/asap7_tech_1x_201209.lef]
  foreach tag $vt_tags {
    lappend files $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  foreach macro $macros {
    lappend files [expr {[file exists $macro] ? $macro : "$platform_dir/lef/$macro.lef"}]
  }
  return $files
}

# Writes the block as DEF in work_dir, extracts it with OpenRCX there and reads
# the SPEF for the slow and the fast corner. Stops when the extraction fails
# or writes no SPEF.
proc openrcx_parasitics {work_dir lefs} {
  set design [[ord::get_db_block] getName]
  file mkdir $work_dir
  set def $work_dir/$design.def
  set spef $work_dir/$design.spef
  file delete -force $spef
  write_def $def
  set ::env(EXTRACT_DEF) $def
  set ::env(EXTRACT_LEFS) $lefs
  set ::env(EXTRACT_SPEF) $spef
  if {[catch {exec {*}$::env(EXTRACT_RUN) flow/common/openrcx.tcl > $work_dir/openrcx.log 2>@1} message]} {
    error "openrcx: the extraction failed ($message), see $work_dir/openrcx.log"
  }
  if {![file exists $spef] || [file size $spef] == 0} {
    error "openrcx: no SPEF written, see $work_dir/openrcx.log"
  }
  foreach scene {slow fast} {
    read_spef -corner $scene $spef
  }
  return $spef
}

# Each end under margin at FF or SS on OpenRCX's wires gets a hold cell ahead
# of it where its setup keeps setup_floor, as wire_hold_cells does on the
# router's extraction, and the changed nets are routed again. Returns a line
# for the log.
proc openrcx_hold_cells {margin setup_floor cell sdc lefs work_dir drc_file threads} {
  set block [ord::get_db_block]
  openrcx_parasitics $work_dir $lefs
  read_sdc $sdc
  set misses [dict create]
  foreach scene {fast slow} {
    dict for {end entry} [hold_misses $margin {} $scene] {
      if {![dict exists $misses $end] || [lindex $entry 1] < [lindex [dict get $misses $end] 1]} {
        dict set misses $end [list [lindex $entry 0] [lindex $entry 1] $scene]
      }
    }
  }
  set worst [expr {[dict size $misses] ? [tcl::mathfunc::min {*}[lmap entry [dict values $misses] {lindex $entry 1}]] : ""}]
  set cells {}
  set skipped {}
  set touched [dict create]
  global_route -start_incremental
  dict for {end entry} $misses {
    if {[end_setup_slack $end] < $setup_floor} {
      lappend skipped $end
      continue
    }
    set iterm [$block findITerm $end]
    set net [expr {$iterm ne "NULL" ? [$iterm getNet] : [[$block findBTerm $end] getNet]}]
    dict set touched [$net getName] 1
    set inst [insert_hold_cell $end $cell openrcx_hold_[llength $cells]]
    if {[catch {get_full_name $inst} name]} {
      set name [$inst getName]
    }
    lappend cells $name
    dict set touched [[[$block findInst $name] findITerm Y] getNet] getName] 1
  }
  if {[llength $cells]} {
    set locked {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $cells [$inst getName]] < 0} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    dict for {net_name flag} $touched {
      set net [$block findNet $net_name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
  if {[llength $cells]} {
    set_thread_count $threads
    detailed_route -output_drc $drc_file -verbose 1
    pin_threads
  }
  set ends [lmap {end entry} $misses {format "%s %.1f ps at %s" $end [lindex $entry 1] [lindex $entry 2]}]
  if {[llength $ends] > 20} {
    set ends [concat [lrange $ends 0 19] [list "[expr {[llength $ends] - 20}] more"]]
  }
  return [format "hold cells on OpenRCX wires: %d ends under %.1f ps at FF or SS%s, %d cells placed, %d left for their setup%s" \
    [dict size $misses] $margin [expr {[dict size $misses] ? " (worst [format %.1f $worst] ps: [join $ends {, }])" : ""}] \
    [llength $cells] [llength $skipped] [expr {[llength $skipped] ? ": [join $skipped {, }]" : ""}]]
}

# Worst setup at SS and hold at FF on OpenRCX's wires of the block as it is,
# as lines for a stage's summary.
proc openrcx_summary {work_dir lefs} {
  openrcx_parasitics $work_dir $lefs
  set lines {}
  lappend lines [format "%-28s %8.1f ps  tns %.1f" "setup at slow (OpenRCX)" [worst_slack -max -scene slow] [total_negative_slack -max -scene slow]]
  lappend lines [format "%-28s %8.1f ps  tns %.1f" "hold at fast (OpenRCX)" [worst_slack -min -scene fast] [total_negative_slack -min -scene fast]]
  return $lines
}
