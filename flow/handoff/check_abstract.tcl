source [file dirname [file dirname [file normalize [info script]]]]/load.tcl
source $flow_dir/$level/floorplan.tcl

set lef $::env(HANDOFF_LEF)
set report_file $::env(HANDOFF_REPORT)
read_lef $lef
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
  error "$lef holds no macro $level"
}

source $flow_dir/check/results.tcl

proc covers {outer inner} {
  lassign $outer left bottom right top
  lassign $inner x1 y1 x2 y2
  set slack 0.001
  return [expr {$left <= $x1 + $slack && $bottom <= $y1 + $slack && $right >= $x2 - $slack && $top >= $y2 - $slack}]
}

proc touches {a b} {
  lassign $a left bottom right top
  lassign $b x1 y1 x2 y2
  return [expr {$left <= $x2 && $x1 <= $right && $bottom <= $y2 && $y1 <= $top}]
}

# The notch is given as shares of the die box; a rectangle has none.
set geometry [plan]
dict with geometry {}
set notch_box {}
if {[llength $notch] > 0} {
  lassign $notch share_left share_bottom share_right share_top
  set notch_box [list [expr {$share_left * $die_width}] [expr {$share_bottom * $die_height}] \
    [expr {$share_right * $die_width}] [expr {$share_top * $die_height}]]
}

proc in_notch {box} {
  return [expr {[llength $::notch_box] > 0 && [touches $box $::notch_box]}]
}

# OUTLINE
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
result outline [format "%.3f x %.3f" $width $height] [format "%.3f x %.3f" $die_width $die_height] \
  [expr {abs($width - $die_width) < 0.001 && abs($height - $die_height) < 0.001}]

# NOTCH
# Closed on every routing and cut layer of the kit.
if {[llength $notch_box] == 0} {
  not_applicable notch_closed "no notch in the plan, the die is a rectangle"
} else {
  set open {}
  set layer_count 0
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ni {ROUTING CUT}} {
      continue
    }
    incr layer_count
    set closed 0
    foreach box [$master getObstructions] {
      if {[$box getTechLayer] eq $layer && [covers [box_um $box] $notch_box]} {
        set closed 1
      }
    }
    if {!$closed} {
      lappend open [$layer getName]
    }
  }
  result notch_closed "[expr {$layer_count - [llength $open]}] of $layer_count layers" "every routing and cut layer" \
    [expr {[llength $open] == 0}] [expr {[llength $open] ? "open on [join $open {, }]" : ""}]
}

# SIGNAL PINS
# Each pin lies on its group's stretch of edge, on a layer that the edge
# takes, and clear of the notch and its two edges.
set stretches [pin_stretches]
set signal_pins 0
set misplaced {}
set in_notch {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_pins
  set name [$mterm getName]
  set group ""
  foreach {candidate edge stretch patterns} $pin_groups {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set group $candidate
        break
      }
    }
    if {$group ne ""} {
      break
    }
  }
  if {$group eq ""} {
    lappend misplaced "$name belongs to no pin group"
    continue
  }
  set layers [expr {$edge in {west east} ? $pin_hor_layers : $pin_ver_layers}]
  lassign [dict get $stretches $stretch] left bottom right top
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set shape [box_um $box]
      lassign $shape x1 y1 x2 y2
      set layer [[$box getTechLayer] getName]
      set on_edge [dict get [dict create \
        west  [expr {abs($x1) < 0.001 && $y1 >= $bottom - 0.001 && $y2 <= $top + 0.001}] \
        east  [expr {abs($x2 - $die_width) < 0.001 && $y1 >= $bottom - 0.001 && $y2 <= $top + 0.001}] \
        south [expr {abs($y1) < 0.001 && $x1 >= $left - 0.001 && $x2 <= $right + 0.001}] \
        north [expr {abs($y2 - $die_height) < 0.001 && $x1 >= $left - 0.001 && $x2 <= $right + 0.001}]] $edge]
      if {!$on_edge || $layer ni $layers} {
        lappend misplaced [format "%s on %s at %.3f %.3f (%s edge on %s planned)" $name $layer $x1 $y1 $edge [join $layers /]]
      }
      if {[in_notch $shape]} {
        lappend in_notch [format "%s at %.3f %.3f" $name $x1 $y1]
      }
    }
  }
}
result pin_edges "[expr {$signal_pins - [llength $misplaced]}] of $signal_pins" "planned edge, stretch, layer" \
  [expr {$signal_pins > 0 && [llength $misplaced] == 0}] [lindex $misplaced 0]
if {[llength $notch_box] == 0} {
  not_applicable notch_pins "no notch in the plan, the die is a rectangle"
} else {
  result notch_pins [llength $in_notch] "0 on the notch or its edges" [expr {[llength $in_notch] == 0}] \
    [lindex $in_notch 0]
}

# SUPPLY PINS
# Each rail's pins are its straps on the bump layer. Every bump pad that lies
# wholly on the L must sit on all the straps of its own rail planned under it.
set supply {VDD {} VSS {}}
set stray {}
foreach mterm [$master getMTerms] {
  set rail [$mterm getName]
  if {[$mterm getSigType] ni {POWER GROUND}} {
    continue
  }
  if {![dict exists $supply $rail]} {
    lappend stray "$rail is no rail of the grid"
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] ne $supply_pin_layer} {
        lappend stray "$rail has a shape on [[$box getTechLayer] getName]"
      }
      dict lappend supply $rail [box_um $box]
    }
  }
}
lassign $bump_origin origin_x origin_y
set half_pad [expr {$bump_pad / 2}]
set half_strap [expr {$mesh_width / 2}]
set counts {}
set bare {}
foreach {rail offset} [list VDD 0.0 VSS [expr {$bump_pitch / 2}]] {
  set count 0
  for {set x [expr {$origin_x + $offset}]} {$x + $half_pad <= $die_width} {set x [expr {$x + $bump_pitch}]} {
    for {set y [expr {$origin_y + $offset}]} {$y + $half_pad <= $die_height} {set y [expr {$y + $bump_pitch}]} {
      set pad [list [expr {$x - $half_pad}] [expr {$y - $half_pad}] [expr {$x + $half_pad}] [expr {$y + $half_pad}]]
      if {[lindex $pad 0] < 0 || [lindex $pad 1] < 0 || [in_notch $pad]} {
        continue
      }
      incr count
      foreach shift $bump_straps {
        set strap [list [expr {$x + $shift - $half_strap}] [lindex $pad 1] [expr {$x + $shift + $half_strap}] [lindex $pad 3]]
        set found 0
        foreach shape [dict get $supply $rail] {
          if {[covers $shape $strap]} {
            set found 1
            break
          }
        }
        if {!$found} {
          lappend bare [format "%s pad at %.1f %.1f has no pin at x %.1f" $rail $x $y [expr {$x + $shift}]]
        }
      }
    }
  }
  lappend counts "$rail $count"
}
result supply_layer "[llength $stray] shapes off $supply_pin_layer" "VDD and VSS on $supply_pin_layer" \
  [expr {[llength $stray] == 0 && [llength [dict get $supply VDD]] > 0 && [llength [dict get $supply VSS]] > 0}] \
  [lindex $stray 0]
result bump_straps "[join $counts {, }] pads" "[llength $bump_straps] straps a pad" \
  [expr {[llength $bare] == 0}] [lindex $bare 0]

# REPORT
write_results $report_file "" {14 28 32} "checks of the abstract"
