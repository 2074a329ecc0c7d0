# ASAP7 KIT
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set vt_tags {R L SL}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}

proc read_kit_lefs {macros} {
  global platform_dir vt_tags
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach tag $vt_tags {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  foreach macro $macros {
    if {[file exists $macro]} {
      read_lef $macro
    } else {
      read_lef $platform_dir/lef/$macro.lef
    }
  }
}

# Cell libraries go first, because the first one read sets the time unit (ps).
# scene: the name of a corner from define_corners, where several are loaded.
proc read_kit_libs {corner macros {scene ""}} {
  global platform_dir vt_tags
  set lib_dir $platform_dir/lib/NLDM
  set options [expr {$scene eq "" ? {} : [list -corner $scene]}]
  # The platform's releases of each group, since the fast RVT simple cells also
  # ship in a later one with other delays.
  set releases {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
  foreach tag $vt_tags {
    dict for {group release} $releases {
      read_liberty {*}$options [glob $lib_dir/asap7sc7p5t_${group}_${tag}VT_${corner}_nldm_${release}.lib*]
    }
  }
  foreach macro $macros {
    if {[file exists $macro]} {
      read_liberty {*}$options $macro
    } else {
      read_liberty {*}$options $lib_dir/$macro.lib
    }
  }
}

proc use_kit_tracks {} {
  global platform_dir
  source $platform_dir/openRoad/make_tracks.tcl
}

proc use_kit_parasitics {} {
  global platform_dir
  source $platform_dir/setRC.tcl
}

proc pin_threads {} {
  set threads 4
  if {[info exists ::env(PNR_THREADS)]} {
    set threads $::env(PNR_THREADS)
  }
  set_thread_count $threads
}

# Opens a saved stage with the slow and the fast corner side by side, so
# that repairs see setup at SS and hold at FF together. The kit's macros have
# a typical view only, which serves both corners.
proc open_stage_corners {database slow_macros fast_macros sdc} {
  global dont_use_cells
  define_corners slow fast
  read_kit_libs SS $slow_macros slow
  read_kit_libs FF $fast_macros fast
  read_db $database
  read_sdc $sdc
  use_kit_parasitics
  set_dont_use $dont_use_cells
}

# Opens the database that an earlier stage saved, for timing at one corner.
proc open_stage {database corner macro_libs sdc} {
  global dont_use_cells
  read_kit_libs $corner $macro_libs
  read_db $database
  read_sdc $sdc
  use_kit_parasitics
  set_dont_use $dont_use_cells
}
