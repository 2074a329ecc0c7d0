source flow/common/kit.tcl
source flow/common/scan.tcl
source flow/forestay_fec/settings.tcl
source flow/window_proc/macros.tcl

set layout_dir build/$design
if {[info exists ::env(LAYOUT_DIR)]} {
  set layout_dir $::env(LAYOUT_DIR)
}
set stage_dir $layout_dir/floorplan
file mkdir $stage_dir
pin_threads

# DESIGN
read_kit_lefs [concat $macro_masters [list $partition_dir/$partition.lef]]
read_kit_libs SS [concat $macro_masters [list $partition_dir/${partition}_[dict get $partition_views SS].lib]]
read_verilog $netlist
link_design $design
use_kit_parasitics
set_dont_use $dont_use_cells

proc area_of {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  return $area
}

proc insts_matching {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc micron {value} {
  return [format %.3f $value]
}

# DIE SIZE
# The partitions stand in a row between an 8.64 um south strip and a 12.42 um
# north strip (whole multiples of rows, and the south one of 8.64 um, on which
# every layer's tracks repeat). Each end stage is as wide as its macros and
# its cells at the end utilization need. A row_ratio above 0 widens both
# alike until the row reaches that aspect ratio, which stretches the paths
# between the ports and the sequencer's status registers mid-row.
set block [ord::get_db_block]
set partition_master [[ord::get_db] findMaster $partition]
set partition_width [ord::dbu_to_microns [$partition_master getWidth]]
set partition_height [ord::dbu_to_microns [$partition_master getHeight]]
set partitions {}
foreach inst [insts_matching $partition_pattern] {
  if {[[$inst getMaster] getName] eq $partition && [regexp {(\d+)$} [$inst getName] -> index]} {
    lappend partitions [list $index $inst]
  }
}
set partitions [lsort -integer -index 0 $partitions]
set band_height $partition_height
set die_height [expr {$south_strip + $band_height + $north_strip}]

set input_banks [find_macros [lindex $macro_masters 0] $input_pattern]
set output_bank [find_macro [lindex $macro_masters 1] $output_pattern]
set bank_width [ord::dbu_to_microns [[[lindex $input_banks 0] getMaster] getWidth]]
set bank_height [ord::dbu_to_microns [[[lindex $input_banks 0] getMaster] getHeight]]
set input_cells {}
foreach inst [insts_matching $input_pattern] {
  if {![[$inst getMaster] isBlock]} {
    lappend input_cells $inst
  }
}
set output_cells {}
foreach inst [insts_matching $output_pattern] {
  if {![[$inst getMaster] isBlock]} {
    lappend output_cells $inst
  }
}
set input_logic [expr {[area_of $input_cells] * 100.0 / $end_utilization / $band_height}]
set input_width [expr {$input_west_gap + 2 * $bank_width + $input_column_gap + $macro_halo + $input_logic}]
set output_logic [expr {[area_of $output_cells] * 100.0 / $end_utilization / $band_height}]
set output_width [expr {[ord::dbu_to_microns [[$output_bank getMaster] getWidth]] + 4 * $macro_halo + $output_logic}]
set row_width [expr {4 * $partition_width + 3 * $channel}]
set wanted_width [expr {$row_ratio * $die_height}]
set spare [expr {$wanted_width - $row_width - $input_width - $output_width}]
if {$spare > 0} {
  set input_width [expr {$input_width + $spare / 2}]
  set output_width [expr {$output_width + $spare / 2}]
}
set input_width [expr {ceil($input_width / $x_step) * $x_step}]
set output_width [expr {ceil($output_width / $x_step) * $x_step}]
set die_width [expr {$input_width + $row_width + $output_width}]
puts [format "floorplan: partitions %.3f x %.3f um, input stage %.2f um, output stage %.2f um, die %.2f x %.2f um (%.2f:1)" \
  $partition_width $partition_height $input_width $output_width $die_width $die_height [expr {$die_width / $die_height}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [micron $die_width] [micron $die_height]] \
  -core_area [list $core_margin $core_margin [micron [expr {$die_width - $core_margin}]] [micron [expr {$die_height - $core_margin}]]]
use_kit_tracks

# PARTITIONS
set index 0
foreach entry $partitions {
  set x [expr {$input_width + $index * ($partition_width + $channel)}]
  put_macro [lindex $entry 1] [micron $x] $south_strip R0
  incr index
}

# INPUT STAGE
# Two columns of banks, three and two, with their pins facing east. The
# first column's pins look across a channel at the back of the second.
set column_x [list $input_west_gap [expr {$input_west_gap + $bank_width + $input_column_gap}]]
set column_height [expr {[lindex $input_columns 0] * $bank_height}]
set column_y [snap_down [expr {$south_strip + ($band_height - $column_height) / 2}] 0.048]
set bank 0
foreach count $input_columns x $column_x {
  set y [expr {$column_y + ([lindex $input_columns 0] - $count) * $bank_height / 2}]
  for {set row 0} {$row < $count} {incr row} {
    put_macro [lindex $input_banks $bank] [micron $x] [micron [expr {$y + $row * $bank_height}]] MY
    incr bank
  }
}

# PIN ACCESS BANDS
# A bank's signal pins are 24 nm squares at its edge, and its M4 supply pins
# end 24 nm inside them. At the flipped banks the nearest M5 track outside
# the edge lies 16 nm east of the pins' centres, and a via there lands on the
# pin clear of the supply pins; the next track west lies over the bank, and a
# via there lands its M4 across the supply pins' ends (spacing markers and
# shorts to VDD and VSS at nine pins of banks 3 and 4 in one run). An M5
# obstruction along each flipped bank's pin edge, from its M4 obstruction to
# 34 nm short of the edge, takes the tracks over the bank out of reach and
# leaves the one outside it (26 nm clear, against an M5 spacing of 24 nm).
set m5 [[ord::get_db_tech] findLayer M5]
set m5_tracks [[$block findTrackGrid $m5] getGridX]
set m5_origin [lindex $m5_tracks 0]
set m5_pitch [expr {[lindex $m5_tracks 1] - $m5_origin}]
foreach inst $input_banks {
  set box [$inst getBBox]
  set edge [$box xMax]
  set band_west [expr {$edge - [ord::microns_to_dbu 0.100]}]
  set band_east [expr {$edge - [ord::microns_to_dbu 0.034]}]
  set track [expr {$m5_origin + (($band_east - $m5_origin) / $m5_pitch + 1) * $m5_pitch}]
  if {$track - [$m5 getWidth] / 2 - $band_east < [$m5 getSpacing] || $track > $edge + [ord::microns_to_dbu 0.024]} {
    error "floorplan: no M5 track reaches the pins of [$inst getName] clear of its access band"
  }
  odb::dbObstruction_create $block $m5 $band_west [$box yMin] $band_east [$box yMax]
}

# OUTPUT STAGE
# The decision buffer faces west, towards the forwarded rows and the coupled
# reads of the last partition.
set output_x [expr {$input_width + $row_width + ($output_width - [ord::dbu_to_microns [[$output_bank getMaster] getWidth]]) / 2}]
set output_y [snap_down [expr {$south_strip + ($band_height - [ord::dbu_to_microns [[$output_bank getMaster] getHeight]]) / 2}] 0.048]
put_macro $output_bank [micron [snap_down $output_x 0.054]] [micron $output_y] R0

# ROWS AND TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# POWER GRID
source flow/forestay_fec/pdn.tcl

# SCAN FLOPS
swap_scan_flops $scan_enable
global_connect

# LLR CAPTURE
# The capture registers and llr_ready are held in a fence at the input
# stage's north-east corner, sized for them at the capture density. The fence
# is drawn after the scan swap, which makes the registers anew.
set capture_cells [insts_matching $capture_pattern]
set capture_area [expr {[area_of $capture_cells] / $capture_density}]
set fence_right [expr {$input_width - $macro_halo}]
set fence_top [expr {$south_strip + $band_height}]
set fence_width [expr {min($fence_right - [lindex $column_x 1] - $bank_width - $macro_halo, sqrt(2 * $capture_area))}]
set fence_height [expr {ceil($capture_area / $fence_width / 0.27) * 0.27}]
set region [odb::dbRegion_create $block capture]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region \
  [ord::microns_to_dbu [expr {$fence_right - $fence_width}]] [ord::microns_to_dbu [expr {$fence_top - $fence_height}]] \
  [ord::microns_to_dbu $fence_right] [ord::microns_to_dbu $fence_top]
set group [odb::dbGroup_create $region capture]
foreach inst $capture_cells {
  $group addInst $inst
}
puts [format "floorplan: %d capture cells in a %.2f x %.2f um fence" [llength $capture_cells] $fence_width $fence_height]

read_sdc $func_sdc

# PINS
proc port_names {prefix} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match ${prefix}* [$bterm getName]] && [$bterm getSigType] eq "SIGNAL"} {
      lappend names [$bterm getName]
    }
  }
  return $names
}
foreach {side prefixes} $pin_sides {
  set names {}
  foreach prefix $prefixes {
    lappend names {*}[port_names $prefix]
  }
  set edge "[dict get {west left east right south bottom north top} $side]:*"
  if {$side eq "west"} {
    set edge "left:[micron [expr {$fence_top - 2 * $fence_height}]]-[micron [expr {$die_height - $pin_corner_gap}]]"
  }
  set_io_pin_constraint -pin_names $names -region $edge
}
place_pins -hor_layers [lindex [dict get $pin_layers west] 0] -ver_layers [dict get $pin_layers south] \
  -corner_avoidance $pin_corner_gap

write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
report_design_area
