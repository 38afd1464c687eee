# PLAN
# The four partitions stand side by side along the south margin, all in R0
# with their pin edges facing north into the band, which runs the full width
# of the die above them.
proc plan {} {
  lassign [master_size [lindex $::block_masters 0]] part_width part_height
  lassign $::die_size die_width die_height
  set part_x {}
  set x $::edge_margin
  foreach {name row orient} $::partitions {
    lappend part_x $x
    set x [snap_up [expr {$x + $part_width + $::channel_target}] $::block_grid_x]
  }
  set channels {}
  foreach left [lrange $part_x 0 end-1] right [lrange $part_x 1 end] {
    set channel [expr {$right - $left - $part_width}]
    if {$channel > $::channel_max} {
      error [format "channel of %.3f um is over %.1f um" $channel $::channel_max]
    }
    lappend channels $channel
  }
  if {[lindex $part_x end] + $part_width + $::edge_margin > $die_width + 1e-6} {
    error "the partitions and their channels do not fit the die's width"
  }
  set band_bottom [expr {$::edge_margin + $part_height}]
  set band_top [expr {$die_height - $::core_margin}]
  if {$band_top - $band_bottom < $::band_min} {
    error [format "the band is %.3f um tall, %.1f um are needed" [expr {$band_top - $band_bottom}] $::band_min]
  }
  return [dict create part_width $part_width part_height $part_height part_x $part_x \
    channels $channels die_width $die_width die_height $die_height \
    band_bottom $band_bottom band_top $band_top]
}

# DIE AND CORE
proc floorplan_area {needed_area} {
  set geometry [plan]
  dict with geometry {}
  set c $::core_margin
  set die [list 0 0 $die_width $die_height]
  set core [list $c $c [expr {$die_width - $c}] [expr {$die_height - $c}]]
  set core_area [expr {($die_width - 2 * $c) * ($die_height - 2 * $c)}]
  if {$needed_area > $core_area} {
    error [format "the die holds %.0f um2 of core, %.0f um2 are needed" $core_area $needed_area]
  }
  return [list $die $core]
}

# MACROS
# Partitions first, on the track grid of their pins, then the top's memories
# at the places that the settings give, on the row grid.
proc place_macros {} {
  set geometry [plan]
  dict with geometry {}

  foreach {name row orient} $::partitions x $part_x {
    place_macro -macro_name $name -location [list $x $::edge_margin] -orientation $orient -exact
    [find_inst $name] setPlacementStatus LOCKED
  }

  foreach {name location orient} $::core_macro_places {
    set inst [find_inst $name]
    lassign $location x y
    place_macro -macro_name $name -location [list [snap_down $x 0.054] [snap_down $y $::block_grid_y]] \
      -orientation $orient -exact
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    if {[ord::dbu_to_microns [$box yMin]] < $band_bottom + [lindex $::macro_halo 1] ||
        [ord::dbu_to_microns [$box yMax]] > $band_top - [lindex $::macro_halo 1]} {
      error "$name leaves the band"
    }
  }

  set report [open [stage_dir floorplan]/plan.rpt w]
  puts $report [format "die           %.3f x %.3f um" $die_width $die_height]
  puts $report [format "die area      %.1f um2" [expr {$die_width * $die_height}]]
  puts $report [format "partition     %.3f x %.3f um" $part_width $part_height]
  puts $report [format "channels      %s um" [join [lmap channel $channels {format %.3f $channel}]]]
  puts $report [format "band          y %.3f to %.3f um, %.3f um tall" $band_bottom $band_top \
    [expr {$band_top - $band_bottom}]]
  report_macro_places $report
  close $report
}

# PINS
# West and east stretches run along the band, or along the margin beside a
# partition. North stretches are given by their x range, and a partition's
# scan stretch lies over the east end of its pin edge. Boxes are edge
# stretches left bottom right top, as the pin check reads them.
proc pin_stretches {} {
  set geometry [plan]
  dict with geometry {}
  set c $::core_margin
  set stretches [dict create \
    band_west   [list 0 [expr {$band_bottom + $c}] 0 [expr {$band_top - $c}]] \
    band_east   [list $die_width [expr {$band_bottom + $c}] $die_width [expr {$band_top - $c}]] \
    margin_west [list 0 [expr {$::edge_margin + $c}] 0 [expr {$band_bottom - $c}]]]
  foreach {name x_range} $::north_stretches {
    lassign $x_range left right
    dict set stretches $name [list $left $die_height $right $die_height]
  }
  set index 0
  foreach x $part_x {
    dict set stretches scan$index [list [expr {$x + $::scan_stretch_offset}] $die_height \
      [expr {$x + $::scan_stretch_offset + $::scan_stretch_width}] $die_height]
    incr index
  }
  return $stretches
}

# Ports are matched as the pin check matches them, by glob on the port name,
# and a port goes to the first group that takes it.
proc place_io_pins {} {
  set stretches [pin_stretches]
  set taken {}
  foreach {group edge stretch patterns} $::pin_groups {
    set names {}
    foreach port [get_ports *] {
      set name [get_full_name $port]
      if {[dict exists $taken $name]} {
        continue
      }
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          lappend names $name
          dict set taken $name $group
          break
        }
      }
    }
    if {[llength $names] == 0} {
      error "pin group $group matches no port"
    }
    # The placer may centre a pin on the end of its region, where half the
    # pin would leave the stretch, so the region keeps a pin width inside.
    lassign [dict get $stretches $stretch] left bottom right top
    if {$edge in {west east}} {
      set range [format "%.3f-%.3f" [expr {$bottom + $::pin_inset}] [expr {$top - $::pin_inset}]]
    } else {
      set range [format "%.3f-%.3f" [expr {$left + $::pin_inset}] [expr {$right - $::pin_inset}]]
    }
    set side [dict get {west left east right south bottom north top} $edge]
    set_io_pin_constraint -pin_names [get_ports $names] -region $side:$range
  }
  place_pins -hor_layers $::pin_hor_layers -ver_layers $::pin_ver_layers \
    -min_distance $::pin_min_tracks -min_distance_in_tracks
}
