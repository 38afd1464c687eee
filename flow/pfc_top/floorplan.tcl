proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "no master $name"
  }
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "the netlist has no instance $name"
  }
  return $inst
}

# PLAN
# The lower leg holds three partitions side by side between the west and east
# margins. Each leg is half the die: the lower leg is a margin, a partition
# and the spine tall, and the west leg holds the fourth partition against the
# north margin, so the spine is twice as tall under it. The notch is the
# northeast quarter.
proc plan {} {
  lassign [master_size [lindex $::block_masters 0]] part_width part_height
  set lower_x {}
  set x $::edge_margin
  foreach {name leg orient} $::partitions {
    if {$leg eq "lower"} {
      lappend lower_x $x
      set x [snap_up [expr {$x + $part_width + $::channel_target}] $::block_grid_x]
    }
  }
  set channels {}
  foreach left [lrange $lower_x 0 end-1] right [lrange $lower_x 1 end] {
    set channel [expr {$right - $left - $part_width}]
    if {$channel > $::channel_max} {
      error [format "channel of %.3f um is over %.1f um" $channel $::channel_max]
    }
    lappend channels $channel
  }
  set die_width [snap_up [expr {[lindex $lower_x end] + $part_width + $::edge_margin}] [expr {2 * $::block_grid_x}]]
  set half_height [snap_up [expr {$::edge_margin + $part_height + $::spine_height}] $::block_grid_y]
  set die_height [expr {2 * $half_height}]
  set half_width [expr {$die_width / 2}]
  if {$::edge_margin + $part_width > $half_width} {
    error "the west leg is narrower than a partition"
  }
  return [dict create part_width $part_width part_height $part_height lower_x $lower_x \
    channels $channels die_width $die_width die_height $die_height \
    half_width $half_width half_height $half_height \
    spine_bottom [expr {$::edge_margin + $part_height}] \
    west_y [expr {$die_height - $::edge_margin - $part_height}]]
}

# DIE AND CORE
# The size follows from the partitions, so the needed area only has to fit
# in what the L leaves beside them.
proc floorplan_area {needed_area} {
  set geometry [plan]
  dict with geometry {}
  set c $::core_margin
  set die [list 0 0 $die_width 0 $die_width $half_height $half_width $half_height \
    $half_width $die_height 0 $die_height]
  set core [list $c $c [expr {$die_width - $c}] $c [expr {$die_width - $c}] [expr {$half_height - $c}] \
    [expr {$half_width - $c}] [expr {$half_height - $c}] [expr {$half_width - $c}] [expr {$die_height - $c}] \
    $c [expr {$die_height - $c}]]
  set core_area [expr {0.75 * ($die_width - 2 * $c) * ($die_height - 2 * $c)}]
  if {$needed_area > $core_area} {
    error [format "the L holds %.0f um2 of core, %.0f um2 are needed" $core_area $needed_area]
  }
  return [list $die $core]
}

proc report_macro_places {report} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      puts $report [format "%-34s %-3s at %8.3f %8.3f" [$inst getName] [$inst getOrient] \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
    }
  }
}

# MACROS
# Partitions first, on the track grid of their pins. The memories stand in
# one column of the top core, centred on core_macro_column, stacked from the
# inner corner of the L with their pins facing west into the top core.
proc place_macros {} {
  set geometry [plan]
  dict with geometry {}

  set notch [list $half_width $half_height $die_width $die_height]
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      create_obstruction -region $notch -layer [$layer getName]
    }
  }

  set index 0
  foreach {name leg orient} $::partitions {
    if {$leg eq "lower"} {
      set location [list [lindex $lower_x $index] $::edge_margin]
      incr index
    } else {
      set location [list $::edge_margin $west_y]
    }
    place_macro -macro_name $name -location $location -orientation $orient -exact
    [find_inst $name] setPlacementStatus LOCKED
  }

  set y $half_height
  foreach name $::core_macros {
    set inst [find_inst $name]
    lassign [master_size [[$inst getMaster] getName]] width height
    set x [snap_down [expr {$::core_macro_column - $width / 2}] 0.054]
    if {$x + $width > $half_width - $::core_margin} {
      error "$name reaches past the notch edge"
    }
    place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
    $inst setPlacementStatus FIRM
    set y [snap_up [expr {$y + $height + 2 * [lindex $::macro_halo 1]}] $::block_grid_y]
  }

  # No block or memory may reach into the notch.
  set notch_box [odb::Rect {*}[lmap value $notch {ord::microns_to_dbu $value}]]
  foreach inst [[ord::get_db_block] getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock] && [$box xMax] > [$notch_box xMin] && [$box yMax] > [$notch_box yMin]} {
      error "[$inst getName] reaches into the notch"
    }
  }

  set report [open [stage_dir floorplan]/plan.rpt w]
  puts $report [format "die box       %.3f x %.3f um" $die_width $die_height]
  puts $report [format "die area      %.1f um2 (the L)" [expr {0.75 * $die_width * $die_height}]]
  puts $report [format "notch         x > %.3f um, y > %.3f um" $half_width $half_height]
  puts $report [format "partition     %.3f x %.3f um" $part_width $part_height]
  puts $report [format "channels      %s um" [join [lmap channel $channels {format %.3f $channel}]]]
  puts $report [format "spine         %.3f um under the notch, %.3f um in the west leg" \
    [expr {$half_height - $spine_bottom}] [expr {$west_y - $spine_bottom}]]
  puts $report [format "top core      %.3f x %.3f um" [expr {$half_width - $::edge_margin - $part_width}] \
    [expr {$die_height - $half_height - $::core_margin}]]
  report_macro_places $report
  close $report
}

# PINS
# The spine stretch of the west edge runs between the two rows of
# partitions, the upper stretch along the margin beside u_part0, the lower
# stretch is the east end of the spine under the notch, and a channel stretch
# is centred on the channel's foot on the south edge. Boxes are edge stretches
# left bottom right top, as the pin check reads them.
proc pin_stretches {} {
  set geometry [plan]
  dict with geometry {}
  set stretches [dict create \
    spine    [list 0 $spine_bottom 0 [expr {$west_y - $::core_margin}]] \
    upper    [list 0 $west_y 0 [expr {$die_height - $::edge_margin}]] \
    lower    [list $die_width $spine_bottom $die_width [expr {$half_height - 2 * $::core_margin}]]]
  set index 1
  foreach left [lrange $lower_x 0 end-1] channel $channels {
    set middle [expr {$left + $part_width + $channel / 2}]
    dict set stretches channel$index [list [expr {$middle - $channel}] 0 [expr {$middle + $channel}] 0]
    incr index
  }
  return $stretches
}

proc planned_pin_boxes {} {
  set stretches [pin_stretches]
  return [lsort -unique [lmap {group edge stretch patterns} $::pin_groups {dict get $stretches $stretch}]]
}

proc place_io_pins {} {
  set stretches [pin_stretches]
  foreach {group edge stretch patterns} $::pin_groups {
    set ports [get_ports $patterns]
    if {[llength $ports] == 0} {
      error "pin group $group matches no port"
    }
    lassign [dict get $stretches $stretch] left bottom right top
    if {$edge in {west east}} {
      set range [format "%.3f-%.3f" $bottom $top]
    } else {
      set range [format "%.3f-%.3f" $left $right]
    }
    set side [dict get {west left east right south bottom north top} $edge]
    set_io_pin_constraint -pin_names $ports -region $side:$range
  }
  place_pins -hor_layers $::pin_hor_layers -ver_layers $::pin_ver_layers \
    -min_distance $::pin_min_tracks -min_distance_in_tracks
}

# A derivative of the top with another outline replaces the plan's
# procedures with its own.
if {[info exists plan_override]} {
  source $plan_override
}
