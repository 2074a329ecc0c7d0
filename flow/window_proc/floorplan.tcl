source flow/common/kit.tcl
source flow/common/scan.tcl
source flow/window_proc/settings.tcl
source flow/window_proc/macros.tcl
source flow/window_proc/pins.tcl

if {[info exists ::env(ARRANGEMENT)]} {
  set arrangement $::env(ARRANGEMENT)
}
set layout_dir build/$design
if {[info exists ::env(LAYOUT_DIR)]} {
  set layout_dir $::env(LAYOUT_DIR)
}
set stage_dir $layout_dir/floorplan
file mkdir $stage_dir
pin_threads

# DESIGN
read_kit_lefs $macro_masters
read_kit_libs SS $macro_masters
read_verilog $netlist
link_design $design
use_kit_parasitics
set_dont_use $dont_use_cells

# DIE SIZE
# The core holds the synthesized cells and the macros at the starting
# utilization, 1.3 times as tall as wide. The die width is a whole number of
# 1.728 um steps (the least common multiple of the site and of the M1, M3, M5
# and M7 pitches), so that copies side by side at the top stay on the same
# tracks, and the core height a whole number of row pairs. The trial netlist
# has 9,946 um2 of cells and 4,833 um2 of macros, so the core needs
# 14,779 / 0.46 = 32,128 um2: 157.2 um wide before rounding, which gives a die
# of 158.976 um (92 steps) and a core of 156.816 x 204.66 um.
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}
set core_area [expr {($cell_area + $macro_area) * 100.0 / $utilization}]
set die_width [expr {round((sqrt($core_area / $aspect_ratio) + 2 * $core_margin) / $width_step) * $width_step}]
set core_width [expr {$die_width - 2 * $core_margin}]
set core_height [expr {round($core_area / $core_width / $height_step) * $height_step}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: %d cells of %.0f um2, macros %.0f um2, core %.2f x %.2f um (%.1f%%), die %.2f x %.2f um" \
  $cell_count $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
use_kit_tracks

# MACROS
place_window_macros $arrangement

# ROWS AND TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# POWER GRID
source flow/window_proc/pdn.tcl

# TOP SPINE
# A third of the M6 tracks is kept for the top's wires over the partition, in
# one band across the partition in each gap between supply straps.
set layer [[ord::get_db_tech] findLayer $spine_layer]
set die [$block getDieArea]
set half_width [expr {[$layer getWidth] / 2}]
set clearance [expr {2 * [$layer getSpacing]}]
set tracks [track_positions $spine_layer [$die yMin] [$die yMax]]
set low [$die yMin]
set gaps {}
foreach strap [lsort -integer -index 0 [layer_shapes_y $spine_layer]] {
  lappend gaps [list $low [lindex $strap 0]]
  set low [lindex $strap 1]
}
lappend gaps [list $low [$die yMax]]
set usable {}
foreach gap $gaps {
  lassign $gap low high
  set inside {}
  foreach y $tracks {
    if {$y - $half_width - $clearance >= $low && $y + $half_width + $clearance <= $high} {
      lappend inside $y
    }
  }
  if {[llength $inside] > 0} {
    lappend usable $inside
  }
}
set wanted [expr {round([llength $tracks] * $spine_share)}]
set band_tracks [expr {int(ceil(double($wanted) / [llength $usable]))}]
set kept 0
foreach inside $usable {
  set count [expr {min($band_tracks, $wanted - $kept, [llength $inside])}]
  if {$count <= 0} {
    break
  }
  set first [expr {([llength $inside] - $count) / 2}]
  set y_low [expr {[lindex $inside $first] - $half_width}]
  set y_high [expr {[lindex $inside [expr {$first + $count - 1}]] + $half_width}]
  odb::dbObstruction_create $block $layer [$die xMin] $y_low [$die xMax] $y_high
  incr kept $count
}
puts "spine: $kept of [llength $tracks] $spine_layer tracks kept in [llength $usable] bands"

# SCAN FLOPS
swap_scan_flops $scan_enable
global_connect
read_sdc $func_sdc

# PINS
place_link_pins $link_layers $pin_depth $pin_corner_gap
set south_pins {}
foreach prefix [dict get $pin_sides south] {
  lappend south_pins {*}[port_names $prefix]
}
set_io_pin_constraint -pin_names $south_pins -region bottom:*
place_pins -hor_layers [lindex $link_layers 0] -ver_layers [dict get $pin_layers south] \
  -corner_avoidance $pin_corner_gap

write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
report_design_area
