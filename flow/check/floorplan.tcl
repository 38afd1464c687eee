source [file dirname [file dirname [file normalize [info script]]]]/load.tcl
source $flow_dir/scan.tcl
source $flow_dir/$level/floorplan.tcl

set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "place_detail"}]
load_stage $stage
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set out $build/check
file mkdir $out
file delete $out/$stage.rpt

source $flow_dir/check/results.tcl

proc box_dbu {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps {box area} {
  lassign $box left bottom right top
  lassign $area area_left area_bottom area_right area_top
  return [expr {$left < $area_right && $right > $area_left && $bottom < $area_top && $top > $area_bottom}]
}

proc plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

proc first_few {items} {
  set text [join [lrange $items 0 7] ", "]
  if {[llength $items] > 8} {
    append text ", and [expr {[llength $items] - 8}] more"
  }
  return $text
}

proc layer_level {name} {
  return [[$::tech findLayer $name] getRoutingLevel]
}

# Layer that a wire box or via reaches, and its name for the report. A wire
# shape names its block via with getVia, a special box with getBlockVia.
proc shape_layer {shape {block_via getVia}} {
  if {[$shape isVia]} {
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
      set via [$shape $block_via]
    }
    return [list [[$via getTopLayer] getRoutingLevel] "via [$via getName]"]
  }
  set layer [$shape getTechLayer]
  return [list [$layer getRoutingLevel] [$layer getName]]
}

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
lassign [box_um [$block getCoreArea]] core_left core_bottom core_right core_top
lassign [box_dbu [$block getDieArea]] die_left die_bottom die_right die_top

# NOTCH
# The notch is given as shares of the die box. A level without one has an
# empty plan.
set notch_area {}
if {[llength $notch] > 0} {
  lassign $notch share_left share_bottom share_right share_top
  set die_width [expr {$die_right - $die_left}]
  set die_height [expr {$die_top - $die_bottom}]
  set notch_area [list \
    [expr {$die_left + round($share_left * $die_width)}] [expr {$die_bottom + round($share_bottom * $die_height)}] \
    [expr {$die_left + round($share_right * $die_width)}] [expr {$die_bottom + round($share_top * $die_height)}]]
}

# UTILIZATION
# Cells, taps and memories over the core, with fillers left out.
if {[info exists target_utilization]} {
  set areas [dict create cells 0.0 taps 0.0 memories 0.0 fillers 0.0]
  set counts [dict create cells 0 taps 0 memories 0 fillers 0]
  foreach inst [concat $cells $macros] {
    set master [$inst getMaster]
    switch [$master getType] {
      CORE_SPACER {set kind fillers}
      CORE_WELLTAP {set kind taps}
      BLOCK {set kind memories}
      default {set kind cells}
    }
    dict set areas $kind [expr {[dict get $areas $kind] +
      [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    dict incr counts $kind
  }
  set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
  set used [expr {[dict get $areas cells] + [dict get $areas taps] + [dict get $areas memories]}]
  set utilization [expr {$used / $core_area}]
  result utilization [format %.4f $utilization] "$target_utilization +-$utilization_tolerance" \
    [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
    [format "cells %.1f um2 (%d), taps %.1f um2 (%d), memories %.1f um2 (%d) over the core of %.1f um2;\
      %d fillers (%.1f um2) not counted" \
      [dict get $areas cells] [dict get $counts cells] [dict get $areas taps] [dict get $counts taps] \
      [dict get $areas memories] [dict get $counts memories] $core_area \
      [dict get $counts fillers] [dict get $areas fillers]]
}

# MACRO ORIENTATION
# Partitions take the orientation of the level's plan, memories that of
# macro_orientations. Every pattern of the plan must match an instance.
set planned $macro_orientations
if {[info exists partitions]} {
  foreach {name leg orient} $partitions {
    set planned [linsert $planned 0 $name $orient]
  }
}
set wrong {}
set used_patterns {}
foreach inst $macros {
  set expected ""
  foreach {pattern orient} $planned {
    if {[string match $pattern [plain_name $inst]]} {
      set expected $orient
      dict set used_patterns $pattern 1
      break
    }
  }
  if {$expected ne [$inst getOrient]} {
    lappend wrong "[plain_name $inst] [$inst getOrient] (planned [expr {$expected eq "" ? "none" : $expected}])"
  }
}
foreach {pattern orient} $planned {
  if {![dict exists $used_patterns $pattern]} {
    lappend wrong "no instance for $pattern"
  }
}
result macro_orientation [expr {[llength $macros] - [llength $wrong]}]/[llength $macros] "as planned" \
  [expr {[llength $wrong] == 0}] [join $wrong ", "]

# CHANNELS
if {[info exists partitions]} {
  # Partitions that face each other east to west leave a plain channel,
  # which must be at most channel_max wide. The gap between the lower row
  # and u_part0 is the spine, not a channel. Each leg of the plan holds one
  # channel fewer than it holds partitions.
  set blocks [lmap inst $macros {expr {[[$inst getMaster] getName] in $block_masters ? $inst : [continue]}}]
  set legs {}
  foreach {name leg orient} $partitions {
    dict incr legs $leg
  }
  set planned_channels 0
  dict for {leg count} $legs {
    incr planned_channels [expr {$count - 1}]
  }
  set channels {}
  set bad_gaps {}
  set widest_channel 0.0
  foreach inst $blocks {
    lassign [box_um [$inst getBBox]] left bottom right top
    set nearest ""
    foreach other $blocks {
      lassign [box_um [$other getBBox]] other_left other_bottom other_right other_top
      if {$other ne $inst && $other_left >= $right - 1e-6 && $other_bottom < $top && $other_top > $bottom} {
        set width [expr {$other_left - $right}]
        if {$nearest eq "" || $width < [lindex $nearest 1]} {
          set nearest [list $other $width]
        }
      }
    }
    if {$nearest eq ""} {
      continue
    }
    lassign $nearest other width
    lappend channels [format "%s to %s %.3f um" [plain_name $inst] [plain_name $other] $width]
    set widest_channel [expr {max($widest_channel, $width)}]
    if {$width > $channel_max + 1e-6} {
      lappend bad_gaps [format "%s to %s %.3f um" [plain_name $inst] [plain_name $other] $width]
    }
  }
  if {[llength $channels] != $planned_channels} {
    lappend bad_gaps "[llength $channels] channels found, $planned_channels planned"
  }
  result channels [format %.3f $widest_channel] "<= $channel_max" [expr {[llength $bad_gaps] == 0}] \
    [join [expr {[llength $bad_gaps] > 0 ? $bad_gaps : $channels}] ", "]
} else {
  # Facing gaps between macros, and between a macro and the core edge, are
  # either channels of at most channel_max or logic areas of at least
  # logic_column_min, whose rows are long enough to get taps.
  set gaps {}
  foreach inst $macros {
    lassign [box_um [$inst getBBox]] left bottom right top
    lappend gaps [list "[plain_name $inst] west edge" [expr {$left - $core_left}]]
    lappend gaps [list "[plain_name $inst] east edge" [expr {$core_right - $right}]]
    lappend gaps [list "[plain_name $inst] south edge" [expr {$bottom - $core_bottom}]]
    lappend gaps [list "[plain_name $inst] north edge" [expr {$core_top - $top}]]
    foreach other $macros {
      if {$other eq $inst} {
        continue
      }
      lassign [box_um [$other getBBox]] other_left other_bottom other_right other_top
      if {$other_left >= $right && $other_bottom < $top && $other_top > $bottom} {
        lappend gaps [list "[plain_name $inst] to [plain_name $other]" [expr {$other_left - $right}]]
      }
      if {$other_bottom >= $top && $other_left < $right && $other_right > $left} {
        lappend gaps [list "[plain_name $inst] to [plain_name $other]" [expr {$other_bottom - $top}]]
      }
    }
  }
  set bad_gaps {}
  set widest_channel 0.0
  foreach gap $gaps {
    lassign $gap where width
    if {$width < 0} {
      lappend bad_gaps "$where overlaps"
    } elseif {$width <= $channel_max} {
      set widest_channel [expr {max($widest_channel, $width)}]
    } elseif {$width < $logic_column_min} {
      lappend bad_gaps [format "%s %.2f um" $where $width]
    }
  }
  result channels [format %.2f $widest_channel] "<= $channel_max or >= $logic_column_min" \
    [expr {[llength $bad_gaps] == 0}] [join $bad_gaps ", "]
}

# HALOS AND THE NOTCH
# One pass over the cells, fillers and taps included.
lassign $macro_halo halo_x halo_y
set halo_x [ord::microns_to_dbu $halo_x]
set halo_y [ord::microns_to_dbu $halo_y]
set halos {}
foreach inst $macros {
  lassign [box_dbu [$inst getBBox]] left bottom right top
  lappend halos [list $inst [list [expr {$left - $halo_x}] [expr {$bottom - $halo_y}] \
    [expr {$right + $halo_x}] [expr {$top + $halo_y}]]]
}
set intruders {}
set in_notch {}
foreach inst $cells {
  set box [box_dbu [$inst getBBox]]
  foreach halo $halos {
    if {[overlaps $box [lindex $halo 1]]} {
      lappend intruders "[plain_name $inst] in the halo of [plain_name [lindex $halo 0]]"
    }
  }
  if {$notch_area ne "" && [overlaps $box $notch_area]} {
    lappend in_notch "cell [plain_name $inst]"
  }
}
result halos [llength $intruders] 0 [expr {[llength $intruders] == 0}] [first_few $intruders]

if {$notch_area ne ""} {
  set notch_text [format "x > %.3f y > %.3f" [ord::dbu_to_microns [lindex $notch_area 0]] \
    [ord::dbu_to_microns [lindex $notch_area 1]]]
  foreach inst $macros {
    if {[overlaps [box_dbu [$inst getBBox]] $notch_area]} {
      lappend in_notch "macro [plain_name $inst]"
    }
  }
  foreach row [$block getRows] {
    if {[overlaps [box_dbu [$row getBBox]] $notch_area]} {
      lappend in_notch "row [$row getName]"
    }
  }

  # Wires and vias of signal nets, then special wires and their vias.
  set shape_count 0
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    foreach_wire_shape shape $wire {
      incr shape_count
      if {[overlaps [box_dbu $shape] $notch_area]} {
        lappend in_notch "[$net getName] [lindex [shape_layer $shape] 1]"
      }
    }
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        incr shape_count
        if {[overlaps [box_dbu $box] $notch_area]} {
          lappend in_notch "[$net getName] special [lindex [shape_layer $box getBlockVia] 1]"
        }
      }
    }
  }
  result notch_objects [llength $in_notch] "0 over $notch_text" [expr {[llength $in_notch] == 0}] \
    [expr {[llength $in_notch] ? [first_few $in_notch] : "[llength $cells] cells, [llength $macros] macros,\
      $shape_count wire and via shapes read"}]

  # Pins may neither lie in the notch nor touch its two edges.
  lassign $notch_area notch_left notch_bottom notch_right notch_top
  set on_edge {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lassign [box_dbu $box] left bottom right top
        if {($left <= $notch_left && $right >= $notch_left && $top > $notch_bottom) ||
            ($bottom <= $notch_bottom && $top >= $notch_bottom && $right > $notch_left) ||
            [overlaps [list $left $bottom $right $top] $notch_area]} {
          lappend on_edge [format "%s at %.3f %.3f" [$bterm getName] [ord::dbu_to_microns $left] \
            [ord::dbu_to_microns $bottom]]
        }
      }
    }
  }
  result notch_pins [llength $on_edge] "0 on $notch_text" [expr {[llength $on_edge] == 0}] [first_few $on_edge]
} elseif {[info exists partitions]} {
  # A top whose plan has no notch lists the notch rows without measuring
  # them. The partition has no notch by design and no such rows.
  not_applicable notch_objects "no notch in this top's plan, the die is a rectangle"
  not_applicable notch_pins "no notch in this top's plan, the die is a rectangle"
}

# PINS
if {[info exists pin_groups]} {
  # Each group of ports lies on its own stretch of its planned edge. A pin
  # box must touch that die edge and lie within the stretch along it.
  set stretches [pin_stretches]
  set grouped {}
  foreach {group edge stretch patterns} $pin_groups {
    lassign [lmap value [dict get $stretches $stretch] {expr {round([ord::microns_to_dbu $value])}}] \
      left bottom right top
    set stray {}
    set count 0
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[dict exists $grouped $name]} {
        continue
      }
      set matched 0
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          set matched 1
        }
      }
      if {!$matched} {
        continue
      }
      dict set grouped $name $group
      incr count
      set boxes {}
      foreach bpin [$bterm getBPins] {
        lappend boxes {*}[$bpin getBoxes]
      }
      if {[llength $boxes] == 0} {
        lappend stray "$name has no pin shape"
      }
      foreach box $boxes {
        lassign [box_dbu $box] pin_left pin_bottom pin_right pin_top
        set inside [switch $edge {
          west  {expr {$pin_left == $die_left && $pin_bottom >= $bottom && $pin_top <= $top}}
          east  {expr {$pin_right == $die_right && $pin_bottom >= $bottom && $pin_top <= $top}}
          south {expr {$pin_bottom == $die_bottom && $pin_left >= $left && $pin_right <= $right}}
          north {expr {$pin_top == $die_top && $pin_left >= $left && $pin_right <= $right}}
        }]
        if {!$inside} {
          lappend stray [format "%s at %.3f %.3f" $name [ord::dbu_to_microns $pin_left] [ord::dbu_to_microns $pin_bottom]]
        }
      }
    }
    if {$count == 0} {
      lappend stray "no port matches $patterns"
    }
    if {$edge in {west east}} {
      set range [format "y %.2f-%.2f" [ord::dbu_to_microns $bottom] [ord::dbu_to_microns $top]]
    } else {
      set range [format "x %.2f-%.2f" [ord::dbu_to_microns $left] [ord::dbu_to_microns $right]]
    }
    result "pins $group" [expr {$count - [llength $stray]}]/$count "$edge $range" \
      [expr {[llength $stray] == 0}] [first_few $stray]
  }
  set ungrouped {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $grouped [$bterm getName]]} {
      lappend ungrouped [$bterm getName]
    }
  }
  result "pins in no group" [llength $ungrouped] 0 [expr {[llength $ungrouped] == 0}] [first_few $ungrouped]
} else {
  # Every signal pin shape lies in one of the boxes that the level's plan
  # gives.
  set allowed [planned_pin_boxes]
  set stray {}
  set pin_count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr pin_count
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lassign [box_um $box] left bottom right top
        set inside 0
        foreach area $allowed {
          lassign $area area_left area_bottom area_right area_top
          if {$left >= $area_left - 1e-3 && $right <= $area_right + 1e-3 &&
              $bottom <= $area_top + 1e-3 && $top >= $area_bottom - 1e-3} {
            set inside 1
          }
        }
        if {!$inside} {
          lappend stray [format "%s at %.2f %.2f" [$bterm getName] $left $bottom]
        }
      }
    }
  }
  result pin_edge [expr {$pin_count - [llength $stray]}]/$pin_count \
    [join [lmap area $allowed {format "x %.2f-%.2f y %.2f-%.2f" {*}[lindex $area 0] [lindex $area 2] [lindex $area 1] [lindex $area 3]}] ", "] \
    [expr {[llength $stray] == 0 && $pin_count > 0}] [first_few $stray]
}

# ROUTING LAYERS
# Signal wires, vias and pins stay at or below top_layer. Above it only the
# special wires and pins of the supply nets may lie, and only on the layers
# that power_only_layers names.
set top_level [layer_level $top_layer]
set power_levels [lmap name $power_only_layers {layer_level $name}]
set high {}
foreach range [list $signal_layers $clock_layers] {
  set highest [lindex [split $range -] end]
  if {[layer_level $highest] > $top_level} {
    lappend high "setting $range"
  }
}
foreach bterm [$block getBTerms] {
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set number [[$box getTechLayer] getRoutingLevel]
      if {$number > $top_level && !($supply && $number in $power_levels)} {
        lappend high "pin [$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
set wire_count 0
set special_count 0
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      incr special_count
      lassign [shape_layer $box getBlockVia] number layer_name
      if {$number > $top_level && !($supply && $number in $power_levels)} {
        lappend high "[$net getName] special $layer_name"
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  foreach_wire_shape shape $wire {
    incr wire_count
    lassign [shape_layer $shape] number layer_name
    if {$number > $top_level} {
      lappend high "[$net getName] $layer_name"
    }
  }
}
# A routed database with no wire has lost its routing, so the final check
# fails on it instead of passing an empty count.
if {[info exists ::env(CHECK_ROUTED)] && $::env(CHECK_ROUTED) && $wire_count == 0} {
  lappend high "no signal wire in a database that should be routed"
}
set power_text [expr {[llength $power_only_layers] ? ", [join $power_only_layers /] supply only" : ""}]
result routing_layers [llength $high] "<= $top_layer$power_text" [expr {[llength $high] == 0}] \
  [expr {[llength $high] ? [first_few [lsort -unique $high]] : "$wire_count wire and via shapes, $special_count special shapes read"}]

# SCAN CHAINS
# Each chain is followed from its scan input through the SI pins. Every scan
# flop must sit on exactly one chain of one clock domain.
proc loads_of {net pin} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq $pin && [$iterm isInputSignal]} {
      lappend found [$iterm getInst]
    }
  }
  return $found
}

# Buffers, inverters and delay cells that repair may have put into a chain
# or the enable tree.
proc is_repeater {inst} {
  return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
}

# Nets reached from a net through repeaters, the net itself first.
proc buffered_nets {net} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets] && $index < 64} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_repeater $inst]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  return $nets
}

# Inputs that the nets feed, other than repeaters.
proc net_loads {nets} {
  set loads {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![is_repeater [$iterm getInst]]} {
        lappend loads $iterm
      }
    }
  }
  return $loads
}

proc iterm_name {iterm} {
  return "[plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]"
}

set scan_flops {}
foreach inst $cells {
  if {[is_scan_flop [[$inst getMaster] getName]]} {
    dict set scan_flops [$inst getName] 0
  }
}
set chain_faults {}
set longest 0
set chain_count 0
set block_chain_count 0

# Chains through a hardened block run from the level's scan input to the
# block's own scan input, and from its scan output to the level's scan
# output, through repeaters alone. The block's own check gives their
# lengths.
foreach plan $block_scan_chains {
  lassign $plan name first count
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend chain_faults "no instance $name"
    continue
  }
  for {set bit 0} {$bit < $count} {incr bit} {
    set index [expr {$first + $bit}]
    incr chain_count
    incr block_chain_count
    set block_in [$inst findITerm "$scan_in_port\[$bit\]"]
    set block_out [$inst findITerm "$scan_out_port\[$bit\]"]
    set port [$block findBTerm "$scan_in_port\[$index\]"]
    set output [$block findBTerm "$scan_out_port\[$index\]"]
    if {$block_in eq "NULL" || $block_out eq "NULL" || $port eq "NULL" || $output eq "NULL" ||
        [$port getNet] eq "NULL" || [$block_out getNet] eq "NULL"} {
      lappend chain_faults "chain $index lacks a port or a pin of $name"
      continue
    }
    set loads [net_loads [buffered_nets [$port getNet]]]
    if {[llength $loads] != 1 || [lindex $loads 0] ne $block_in} {
      set entered [expr {[llength $loads] ? [join [lmap load $loads {iterm_name $load}] {, }] : "no pin"}]
      lappend chain_faults "chain $index enters $entered, not $name/$scan_in_port\[$bit\]"
    }
    set reached_nets [buffered_nets [$block_out getNet]]
    set loads [net_loads $reached_nets]
    if {[llength $loads] > 0} {
      lappend chain_faults "chain $index leaves $name through [join [lmap load $loads {iterm_name $load}] {, }]"
    }
    set reached 0
    foreach reached_net $reached_nets {
      if {[lsearch [$reached_net getBTerms] $output] >= 0} {
        set reached 1
      }
    }
    if {!$reached} {
      lappend chain_faults "chain $index does not reach $scan_out_port\[$index\] from $name"
    }
  }
}

# Chains of the level's own flops
foreach plan $scan_chains {
  lassign $plan root first count
  for {set index $first} {$index < $first + $count} {incr index} {
    incr chain_count
    set port [$block findBTerm "$scan_in_port\[$index\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      lappend chain_faults "no $scan_in_port\[$index\]"
      continue
    }
    set net [$port getNet]
    set length 0
    set domains {}
    while {1} {
      set next {}
      set reached [buffered_nets $net]
      foreach reached_net $reached {
        lappend next {*}[loads_of $reached_net SI]
      }
      foreach load [net_loads $reached] {
        if {[[[$load getInst] getMaster] isBlock] && [string match "$scan_in_port\\\[*" [[$load getMTerm] getName]]} {
          lappend chain_faults "chain $index enters [iterm_name $load]"
        }
      }
      if {[llength $next] == 0} {
        break
      }
      if {[llength $next] > 1} {
        lappend chain_faults "chain $index forks at [$net getName]"
        break
      }
      set flop [lindex $next 0]
      if {[dict get $scan_flops [$flop getName]]} {
        lappend chain_faults "chain $index meets [$flop getName] again"
        break
      }
      dict set scan_flops [$flop getName] 1
      incr length
      dict set domains [clock_root [$flop findITerm CLK]] 1
      set net [[$flop findITerm QN] getNet]
    }
    set longest [expr {max($longest, $length)}]
    if {$length > $scan_chain_max} {
      lappend chain_faults "chain $index holds $length flops"
    }
    if {$length == 0} {
      lappend chain_faults "chain $index is empty"
    }
    if {$length > 0 && [dict keys $domains] ne [list $root]} {
      lappend chain_faults "chain $index clocks: [dict keys $domains]"
    }
    set output [$block findBTerm "$scan_out_port\[$index\]"]
    set reached 0
    foreach reached_net [buffered_nets $net] {
      if {[lsearch [$reached_net getBTerms] $output] >= 0} {
        set reached 1
      }
    }
    if {!$reached} {
      lappend chain_faults "chain $index does not reach $scan_out_port\[$index\]"
    }
  }
}

set loose [lmap {name on_chain} $scan_flops {expr {$on_chain ? [continue] : $name}}]
if {[llength $loose] > 0} {
  lappend chain_faults "[llength $loose] scan flops on no chain, first [lindex $loose 0]"
}
set chain_text "$chain_count chains, longest $longest"
if {$block_chain_count > 0} {
  set chain_text "$chain_count chains, $block_chain_count via blocks, longest $longest"
}
result scan_chains $chain_text "<= $scan_chain_max, one clock, one level" \
  [expr {[llength $chain_faults] == 0}] [first_few $chain_faults]

# SCAN ENABLE TREE
# The tree ends on the SE pins of the level's flops and on the enable pins
# of its hardened blocks.
set enable_faults {}
set widest 0
set pending [list [[$block findBTerm $scan_enable] getNet]]
set reached 0
set blocks_reached 0
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set fanout 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr fanout
    set inst [$iterm getInst]
    set name [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SE" && [is_scan_flop $name]} {
      incr reached
    } elseif {[[$inst getMaster] isBlock] && [[$iterm getMTerm] getName] eq $scan_enable} {
      incr blocks_reached
    } elseif {[is_repeater $inst]} {
      lappend pending [[$inst findITerm Y] getNet]
    } else {
      lappend enable_faults "[$inst getName] ($name) on the enable tree"
    }
  }
  set widest [expr {max($widest, $fanout)}]
}
if {$widest > $scan_enable_fanout} {
  lappend enable_faults "a net of the tree drives $widest pins"
}
if {$reached != [dict size $scan_flops]} {
  lappend enable_faults "$reached of [dict size $scan_flops] SE pins reached"
}
set blocks_with_enable [llength [lmap inst $macros {
  expr {[[$inst getMaster] findMTerm $scan_enable] ne "NULL" ? $inst : [continue]}}]]
if {$blocks_reached != $blocks_with_enable} {
  lappend enable_faults "$blocks_reached of $blocks_with_enable block enable pins reached"
}
result scan_enable_tree "fanout $widest" "<= $scan_enable_fanout" \
  [expr {[llength $enable_faults] == 0}] [first_few $enable_faults]

# SLVT SHARE
set logic 0
set slvt 0
foreach inst $cells {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  incr logic
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set share [expr {$logic ? double($slvt) / $logic : 0.0}]
result slvt_share [format "%.3f (%d of %d)" $share $slvt $logic] "<= $slvt_max" \
  [expr {$logic > 0 && $share <= $slvt_max}]

# REPORT
write_results $out/$stage.rpt "$level, $stage database" {22 38 34} "layout checks"
