source [file dirname [file dirname [file normalize [info script]]]]/load.tcl
source $flow_dir/scan.tcl
source $flow_dir/$level/floorplan.tcl

set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "place_detail"}]
load_stage $stage
set block [ord::get_db_block]
set out $build/check
file mkdir $out

set results {}
proc result {name figure limit pass {detail ""}} {
  lappend ::results [list $name $figure $limit [expr {$pass ? "pass" : "FAIL"}] $detail]
}

proc box_um {box} {
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
}

proc plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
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
lassign [box_um [$block getDieArea]] die_left die_bottom die_right die_top

# UTILIZATION
# Cells, taps and macros over the core. Fill would not count, and none is
# placed yet.
set used 0.0
foreach inst [concat $cells $macros] {
  if {[[$inst getMaster] getType] ni {CORE_SPACER}} {
    set master [$inst getMaster]
    set used [expr {$used + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}
set utilization [expr {$used / (($core_right - $core_left) * ($core_top - $core_bottom))}]
result utilization [format %.3f $utilization] "$target_utilization +-$utilization_tolerance" \
  [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}]

# MACRO ORIENTATION
set wrong {}
foreach inst $macros {
  set expected ""
  foreach {pattern orient} $macro_orientations {
    if {[string match $pattern [plain_name $inst]]} {
      set expected $orient
      break
    }
  }
  if {$expected ne [$inst getOrient]} {
    lappend wrong "[plain_name $inst] [$inst getOrient] (planned [expr {$expected eq "" ? "none" : $expected}])"
  }
}
result macro_orientation [expr {[llength $macros] - [llength $wrong]}]/[llength $macros] "as planned" \
  [expr {[llength $wrong] == 0}] [join $wrong ", "]

# CHANNELS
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

# HALOS
lassign $macro_halo halo_x halo_y
set intruders {}
foreach inst $macros {
  lassign [box_um [$inst getBBox]] left bottom right top
  set left [expr {$left - $halo_x}]
  set right [expr {$right + $halo_x}]
  set bottom [expr {$bottom - $halo_y}]
  set top [expr {$top + $halo_y}]
  foreach cell $cells {
    lassign [box_um [$cell getBBox]] cell_left cell_bottom cell_right cell_top
    if {$cell_left < $right - 1e-6 && $cell_right > $left + 1e-6 && $cell_bottom < $top - 1e-6 && $cell_top > $bottom + 1e-6} {
      lappend intruders "[plain_name $cell] in the halo of [plain_name $inst]"
    }
  }
}
result halos [llength $intruders] 0 [expr {[llength $intruders] == 0}] [join [lrange $intruders 0 4] ", "]

# PINS
# Every signal pin shape lies in one of the boxes that the level's plan gives.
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
  [expr {[llength $stray] == 0 && $pin_count > 0}] [join [lrange $stray 0 4] ", "]

# ROUTING LAYERS
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
set high {}
foreach range [list $signal_layers $clock_layers] {
  set highest [lindex [split $range -] end]
  if {[[[ord::get_db_tech] findLayer $highest] getRoutingLevel] > $top_level} {
    lappend high "setting $range"
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend high "pin [$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        lappend high "[$net getName] strap on [$layer getName]"
        break
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach layer_name [lsort -unique [lmap shape [$wire getShapes] {
        expr {[$shape isVia] ? [continue] : [[$shape getTechLayer] getName]}}]] {
      if {[[[ord::get_db_tech] findLayer $layer_name] getRoutingLevel] > $top_level} {
        lappend high "[$net getName] wire on $layer_name"
      }
    }
  }
}
result routing_layers [llength $high] "<= $top_layer" [expr {[llength $high] == 0}] [join [lrange $high 0 4] ", "]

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

# Nets reached from a net through buffers and inverters that repair may
# have put into the chain, the net itself first.
proc buffered_nets {net} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets] && $index < 64} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  return $nets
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
      foreach reached_net [buffered_nets $net] {
        lappend next {*}[loads_of $reached_net SI]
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
result scan_chains "$chain_count chains, longest $longest" "<= $scan_chain_max, one clock" \
  [expr {[llength $chain_faults] == 0}] [join [lrange $chain_faults 0 4] ", "]

# SCAN ENABLE TREE
set enable_faults {}
set widest 0
set pending [list [[$block findBTerm $scan_enable] getNet]]
set reached 0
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
    if {[[$iterm getMTerm] getName] eq "SE"} {
      incr reached
    } elseif {[regexp {^(BUF|INV)} $name]} {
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
result scan_enable_tree "fanout $widest" "<= $scan_enable_fanout" \
  [expr {[llength $enable_faults] == 0}] [join [lrange $enable_faults 0 4] ", "]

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
result slvt_share [format "%.3f (%d of %d)" $share $slvt $logic] "<= $slvt_max" [expr {$share <= $slvt_max}]

# REPORT
set report [open $out/check.rpt w]
set failed 0
puts $report [format "%-18s %-28s %-32s %s" check figure limit result]
foreach line $results {
  lassign $line name figure limit verdict detail
  puts $report [format "%-18s %-28s %-32s %s" $name $figure $limit $verdict]
  if {$detail ne ""} {
    puts $report "    $detail"
  }
  if {$verdict ne "pass"} {
    incr failed
  }
}
puts $report "[expr {[llength $results] - $failed}] passed, $failed failed"
close $report
if {$failed > 0} {
  error "$failed floorplan or scan checks failed (see $out/check.rpt)"
}
