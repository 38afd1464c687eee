source [file dirname [file normalize [info script]]]/load.tcl
source $flow_dir/scan.tcl
source $flow_dir/$level/floorplan.tcl

set out [stage_dir floorplan]
file mkdir $out

read_verilog $::env(NETLIST)
link_design $level
read_constraints $out/constraints.rpt 0

# AREA
# Flops are counted as their scan twins, which replace them after this step.
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if {$twin ne "" && ![scan_excluded [$inst getName]]} {
    set master [$db findMaster $twin]
  }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Taps stand every tap_distance in each row, with one at each row end. The
# first estimate sizes the core, the script then measures.
set tap [$db findMaster $tap_master]
set tap_area [expr {[ord::dbu_to_microns [$tap getWidth]] * [ord::dbu_to_microns [$tap getHeight]]}]
set row_height [ord::dbu_to_microns [$tap getHeight]]
lassign [floorplan_area [expr {$cell_area + $macro_area}]] die core
set xs [lmap {x y} $core {set x}]
set ys [lmap {x y} $core {set y}]
set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
set tap_estimate [expr {$height / $row_height * (ceil($width / $tap_distance) + 2) * $tap_area}]
lassign [floorplan_area [expr {$cell_area + $macro_area + $tap_estimate}]] die core

# DIE AND ROWS
initialize_floorplan -site $site -die_area $die -core_area $core
source $platform/openRoad/make_tracks.tcl

place_macros

# MACRO LEGALITY
# Every macro lies inside the core on the site and row grid and overlaps no
# other, or the flow stops here.
set site_width [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]
set row_step [ord::microns_to_dbu $row_height]
set core_box [[ord::get_db_block] getCoreArea]
set placed {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    error "macro $name is not placed"
  }
  if {[$box xMin] < [$core_box xMin] || [$box yMin] < [$core_box yMin] ||
      [$box xMax] > [$core_box xMax] || [$box yMax] > [$core_box yMax]} {
    error "macro $name leaves the core"
  }
  if {([$box xMin] - [$core_box xMin]) % $site_width != 0 || ([$box yMin] - [$core_box yMin]) % $row_step != 0} {
    error "macro $name is off the site and row grid"
  }
  foreach other $placed {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "macro $name overlaps [$other getName]"
    }
  }
  lappend placed $inst
}

# TAPS
lassign $macro_halo halo_x halo_y
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $halo_x -halo_width_y $halo_y

# PINS
place_io_pins

save_stage floorplan

# REPORT
set tap_count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $tap_master} {
    incr tap_count
  }
}
set tap_area_placed [expr {$tap_count * $tap_area}]
lassign [ord::get_core_area] core_left core_bottom core_right core_top
lassign [ord::get_die_area] die_left die_bottom die_right die_top
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
set report [open $out/size.rpt w]
puts $report [format "core          %.3f x %.3f um" [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}]]
puts $report [format "die           %.3f x %.3f um" [expr {$die_right - $die_left}] [expr {$die_top - $die_bottom}]]
puts $report [format "cells         %.1f um2 (flops as scan twins)" $cell_area]
puts $report [format "macros        %.1f um2" $macro_area]
puts $report [format "taps          %d, %.1f um2 (estimate %.1f)" $tap_count $tap_area_placed $tap_estimate]
puts $report [format "utilization   %.2f %%" [expr {100.0 * ($cell_area + $macro_area + $tap_area_placed) / $core_area}]]
close $report
