proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

proc find_macros {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return $found
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  return [list [ord::dbu_to_microns [$master getWidth]] \
               [ord::dbu_to_microns [$master getHeight]]]
}

# DIE AND CORE
# The core is as tall as two ways on the row and track grid, and as wide as
# the target utilization needs. The die adds the margin all round.
proc floorplan_area {needed_area} {
  lassign [master_size $::way_master] way_width way_height
  set height [expr {2 * [snap_up $way_height $::macro_grid_y]}]
  set width [snap_up [expr {$needed_area / $::target_utilization / $height}] 0.054]
  set column [expr {$width - 2 * ($way_width + [lindex $::macro_halo 0])}]
  if {$column < $::logic_column_min} {
    error "logic column of $column um is below $::logic_column_min um"
  }
  set margin $::core_margin
  set die [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]]
  set core [list $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
  return [list $die $core]
}

proc east_way_x {} {
  lassign [ord::get_core_area] core_left core_bottom core_right core_top
  lassign [master_size $::way_master] way_width way_height
  return [expr {$core_left + [snap_down [expr {$core_right - $core_left - $way_width}] 0.054]}]
}

# MACROS
# Ways 0 and 1 stack on the west side with their pins facing east, ways 2
# and 3 on the east side facing west. The reference memory sits in the logic
# column at the seam between the lower and upper ways, where the address pins
# of ways 0 and 2 meet the read data of ways 1 and 3. At the south end it
# left 200 ps on the march inputs after global placement.
proc place_macros {} {
  lassign [ord::get_core_area] core_left core_bottom core_right core_top
  lassign [master_size $::way_master] way_width way_height
  set row_pitch [snap_up $way_height $::macro_grid_y]
  set east_x [east_way_x]

  set ways [find_macros $::way_master]
  if {[llength $ways] != 4} {
    error "expected 4 way memories, found [llength $ways]"
  }
  foreach inst $ways {
    set name [string map {\\ ""} [$inst getName]]
    if {![regexp {g_way\[(\d)\]} $name -> way]} {
      error "cannot tell the way of [$inst getName]"
    }
    switch $way {
      0 {set x $core_left; set y $core_bottom; set orient MY}
      1 {set x $core_left; set y [expr {$core_bottom + $row_pitch}]; set orient MY}
      2 {set x $east_x; set y $core_bottom; set orient R0}
      3 {set x $east_x; set y [expr {$core_bottom + $row_pitch}]; set orient R0}
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
  }

  set refs [find_macros $::ref_master]
  if {[llength $refs] != 1} {
    error "expected 1 reference memory, found [llength $refs]"
  }
  set ref [lindex $refs 0]
  lassign [master_size $::ref_master] ref_width ref_height
  set column_left [expr {$core_left + $way_width}]
  set ref_x [snap_down [expr {($column_left + $east_x - $ref_width) / 2.0}] 0.054]
  set ref_y [expr {$core_bottom + [snap_down [expr {$row_pitch - $ref_height / 2.0}] $::macro_grid_y]}]
  place_macro -macro_name [$ref getName] -location [list $ref_x $ref_y] -orientation R0 -exact
  $ref setPlacementStatus FIRM

  # The way pins sit on one long edge each. A partial blockage in front of
  # it leaves tracks for the 266 pins of every way. It begins past the row
  # end caps, which may not lie under it.
  lassign $::macro_halo halo_x halo_y
  set west_edge [expr {$column_left + $halo_x + $::pin_strip_offset}]
  set east_edge [expr {$east_x - $halo_x - $::pin_strip_offset}]
  create_blockage -region [list $west_edge $core_bottom [expr {$west_edge + $::pin_strip_width}] $core_top] \
    -max_density $::pin_strip_density
  create_blockage -region [list [expr {$east_edge - $::pin_strip_width}] $core_bottom $east_edge $core_top] \
    -max_density $::pin_strip_density
}

# PINS
# Every signal pin sits on the north edge above the logic column, which runs
# between the halos of the west and east ways.
proc planned_pin_boxes {} {
  lassign [ord::get_core_area] core_left core_bottom core_right core_top
  lassign [ord::get_die_area] die_left die_bottom die_right die_top
  lassign [master_size $::way_master] way_width way_height
  lassign $::macro_halo halo_x halo_y
  set begin [expr {$core_left + $way_width + $halo_x}]
  set end [expr {[east_way_x] - $halo_x}]
  return [list [list $begin $die_top $end $die_top]]
}

proc place_io_pins {} {
  lassign [lindex [planned_pin_boxes] 0] begin edge end
  set_io_pin_constraint -pin_names [get_ports *] -region "$::pin_edge:$begin-$end"
  place_pins -hor_layers M4 -ver_layers $::pin_layers \
    -min_distance $::pin_min_tracks -min_distance_in_tracks
}
