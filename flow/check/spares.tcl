set check_dir [file dirname [file normalize [info script]]]
source $check_dir/results.tcl
source [file dirname $check_dir]/spares/settings.tcl

set out $::env(SPARES_OUT)
file mkdir $out
file delete $out/spares.rpt
read_db $::env(SPARES_DB)
set block [ord::get_db_block]

set reach_limit 25.0                      ;# um, top register to the nearest cluster
set scan_pins   {SI SE}
set scan_ports  {scan_in* scan_out* scan_en}

proc first_few {items} {
  set text [join [lrange $items 0 5] ", "]
  if {[llength $items] > 6} {
    append text ", and [expr {[llength $items] - 6}] more"
  }
  return $text
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc count_of {table key} {
  return [expr {[dict exists $table $key] ? [dict get $table $key] : 0}]
}

# PLAN
# The clusters stand on the grid of the spare stage's settings: both band
# rows at every band and dense column, both rows of each channel, and the
# dense row of the first channel.
set cluster_count [expr {[llength $spare_band_rows] * ([llength $spare_band_columns] + [llength $spare_dense_columns])
  + [llength $spare_channels] * [llength $spare_channel_rows] + [llength $spare_dense_channel_rows]}]
set kinds {}
set menu_master [dict create]
set planned [dict create]
foreach {master count} $spare_menu {
  set kind [lindex [split $master _] 0]
  lappend kinds $kind
  dict set menu_master $kind $master
  dict set planned $kind $count
}
set per_cluster [tcl::mathop::+ {*}[dict values $planned]]
set planned_total [expr {$cluster_count * $per_cluster}]

# SPARES AND TIE CELLS
# Names are spare_cNN_KIND_INDEX and spare_cNN_tie. A cell named spare_*
# otherwise, or of a cluster or kind that the plan lacks, is a stray.
set spares [dict create]
set ties [dict create]
set members [dict create]
set found [dict create]
set strays {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  if {[regexp {^spare_c(\d+)_tie$} $name -> number]} {
    set cluster [scan $number %d]
    dict set ties $cluster $inst
  } elseif {[regexp {^spare_c(\d+)_([A-Za-z0-9]+)_\d+$} $name -> number kind]} {
    set cluster [scan $number %d]
    dict set spares $name [list $inst $cluster $kind]
    dict incr found "$cluster $kind"
    if {![dict exists $planned $kind]} {
      lappend strays $name
    }
  } else {
    lappend strays $name
    continue
  }
  if {$cluster >= $cluster_count} {
    lappend strays $name
  }
  dict lappend members $cluster $inst
}
set spare_total [dict size $spares]
set tie_total [dict size $ties]
set cell_total [expr {$spare_total + $tie_total}]
result spare_count "$spare_total, $tie_total ties" "$planned_total, $cluster_count ties" \
  [expr {$spare_total == $planned_total && $tie_total == $cluster_count && [llength $strays] == 0}] \
  [first_few $strays]

# CLUSTER MENU
set menu_faults {}
set matching 0
for {set cluster 0} {$cluster < $cluster_count} {incr cluster} {
  set faults [expr {[dict exists $ties $cluster] ? 0 : 1}]
  if {$faults} {
    lappend menu_faults [format "c%02d no tie" $cluster]
  }
  foreach kind $kinds {
    set count [count_of $found "$cluster $kind"]
    if {$count != [dict get $planned $kind]} {
      lappend menu_faults [format "c%02d %s %d of %d" $cluster $kind $count [dict get $planned $kind]]
      incr faults
    }
  }
  if {$faults == 0} {
    incr matching
  }
}
result cluster_menu $matching/$cluster_count "$per_cluster spares and a tie each" \
  [expr {$matching == $cluster_count}] [first_few $menu_faults]

# MASTERS
# Each spare has the menu's master of its kind, and each tie cell the tie
# master. SLVT masters are listed apart.
set wrong_masters {}
set slvt {}
dict for {cluster members_here} $members {
  foreach inst $members_here {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[dict exists $spares $name]} {
      set kind [lindex [dict get $spares $name] 2]
      set expected [expr {[dict exists $menu_master $kind] ? [dict get $menu_master $kind] : "none"}]
    } else {
      set expected $spare_tie_cell
    }
    if {$master ne $expected} {
      lappend wrong_masters "$name $master"
    }
    if {[string match *_SL $master]} {
      lappend slvt "$name $master"
    }
  }
}
result masters "[expr {$cell_total - [llength $wrong_masters]}]/$cell_total" "the menu's master of its kind" \
  [expr {$cell_total > 0 && [llength $wrong_masters] == 0}] [first_few $wrong_masters]
result slvt [llength $slvt] "0 *_SL masters" [expr {[llength $slvt] == 0}] [first_few $slvt]

# TIE NETS
# Each cluster's tie cell alone drives spare_cNN_low, which reaches no port
# and no pin other than inputs of the same cluster's spares.
set tie_faults {}
set good_ties 0
dict for {cluster tie} $ties {
  set tag [format c%02d $cluster]
  set net [$block findNet spare_${tag}_low]
  if {$net eq "NULL"} {
    lappend tie_faults "no net spare_${tag}_low"
    continue
  }
  set faults [llength $tie_faults]
  if {[llength [$net getBTerms]] > 0} {
    lappend tie_faults "spare_${tag}_low reaches a port"
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [pin_name $iterm]
    } elseif {![string match spare_${tag}_* [[$iterm getInst] getName]]} {
      lappend tie_faults "[pin_name $iterm] on spare_${tag}_low"
    }
  }
  if {[llength $drivers] != 1 || [lindex [split [lindex $drivers 0] /] 0] ne [$tie getName]} {
    lappend tie_faults "spare_${tag}_low driven by [expr {[llength $drivers] ? [join $drivers { and }] : "nothing"}]"
  }
  if {[llength $tie_faults] == $faults} {
    incr good_ties
  }
}
result tie_nets $good_ties/$tie_total "own tie cell, own cluster's inputs" \
  [expr {$tie_total > 0 && [llength $tie_faults] == 0}] [first_few $tie_faults]

# FREE AND USED SPARES
# A spare is used when its output drives a net, and then no input of it may
# be open or on a tie net. A free one has every input, clock pins included,
# on its own cluster's tie net and its output open.
set free [dict create]
set used [dict create]
set free_faults {}
set used_faults {}
dict for {name entry} $spares {
  lassign $entry inst cluster kind
  set outputs {}
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      if {[$iterm getNet] ne "NULL"} {
        lappend outputs $iterm
      }
    } else {
      lappend inputs $iterm
    }
  }
  if {[llength $outputs] > 0} {
    dict set used $name $inst
    foreach iterm $inputs {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        lappend used_faults "[pin_name $iterm] open"
      } elseif {[regexp {^spare_c\d+_low$} [$net getName]]} {
        lappend used_faults "[pin_name $iterm] on [$net getName]"
      }
    }
    continue
  }
  dict lappend free $kind $inst
  foreach iterm $inputs {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne [format spare_c%02d_low $cluster]} {
      lappend free_faults "[pin_name $iterm] on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
    }
  }
}
result free_spares [expr {$spare_total - [dict size $used]}] "inputs on own tie, output open" \
  [expr {$spare_total > 0 && [llength $free_faults] == 0}] [first_few $free_faults]

# The counter change maps its gate patch onto spares, and the patch's
# mapping lists them. Without such a list no spare may be in use.
set listed {}
set used_limit "none, no patch given"
if {[info exists ::env(SPARES_PATCH)] && $::env(SPARES_PATCH) ne ""} {
  set channel [open $::env(SPARES_PATCH)]
  set column [lsearch -exact [split [gets $channel] \t] spare]
  if {$column < 0} {
    error "$::env(SPARES_PATCH) has no spare column"
  }
  while {[gets $channel line] >= 0} {
    if {[string trim $line] ne ""} {
      lappend listed [lindex [split $line \t] $column]
    }
  }
  close $channel
  set used_limit "the [llength $listed] listed, no input tied"
}
foreach name [lsort [dict keys $used]] {
  if {$name ni $listed} {
    lappend used_faults "$name in use, not listed"
  }
}
foreach name [lsort $listed] {
  if {![dict exists $used $name]} {
    lappend used_faults "$name listed, not in use"
  }
}
result used_spares [dict size $used] $used_limit [expr {[llength $used_faults] == 0}] [first_few $used_faults]

# SCAN
# Nets with a flop's scan input or enable, a scan pin of a hardened block or
# a scan port. No free spare may touch one. A used spare may read a chain
# net, as any logic behind a flop does, but its output may not reach one,
# directly or through repeaters, or the spare would stand in the chain.
proc is_repeater {inst} {
  return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set scan_nets [dict create]
foreach inst [$block getInsts] {
  set is_block [[$inst getMaster] isBlock]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {($is_block && [matches_any $pin $scan_ports]) || (!$is_block && $pin in $scan_pins)} {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        dict set scan_nets [$net getName] [pin_name $iterm]
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[matches_any [$bterm getName] $scan_ports] && [$bterm getNet] ne "NULL"} {
    dict set scan_nets [[$bterm getNet] getName] "port [$bterm getName]"
  }
}

set scan_faults {}
set chain_reads 0
dict for {cluster members_here} $members {
  foreach inst $members_here {
    set in_use [dict exists $used [$inst getName]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {![$iterm isOutputSignal]} {
        if {[dict exists $scan_nets [$net getName]]} {
          if {$in_use} {
            incr chain_reads
          } else {
            lappend scan_faults "[pin_name $iterm] on the net of [dict get $scan_nets [$net getName]]"
          }
        }
        continue
      }
      set nets [list $net]
      for {set index 0} {$index < [llength $nets] && $index < 64} {incr index} {
        set reached [lindex $nets $index]
        if {[dict exists $scan_nets [$reached getName]]} {
          lappend scan_faults "[pin_name $iterm] reaches [dict get $scan_nets [$reached getName]]"
        }
        foreach load [$reached getITerms] {
          set owner [$load getInst]
          if {[$load isInputSignal] && [is_repeater $owner]} {
            foreach output [$owner getITerms] {
              if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend nets [$output getNet]
              }
            }
          }
        }
      }
    }
  }
}
set scan_detail "[dict size $scan_nets] scan nets read"
if {$chain_reads > 0} {
  append scan_detail ", $chain_reads inputs of used spares read chain nets"
}
result scan [llength $scan_faults] "0 spares on scan nets" \
  [expr {[dict size $scan_nets] > 0 && [llength $scan_faults] == 0}] \
  [expr {[llength $scan_faults] ? [first_few $scan_faults] : $scan_detail}]

# DONT TOUCH
# The final database is read from a DEF, which carries no dont_touch, so
# the flag counted here is the one that the finish stage sets again.
set loose {}
dict for {cluster members_here} $members {
  foreach inst $members_here {
    if {![$inst isDoNotTouch]} {
      lappend loose [$inst getName]
    }
  }
}
result dont_touch "[expr {$cell_total - [llength $loose]}]/$cell_total" "every spare and tie cell" \
  [expr {$cell_total > 0 && [llength $loose] == 0}] [first_few $loose]

# CLUSTER BOXES
# A cluster is the bounding box of its spares and its tie cell.
set boxes [dict create]
dict for {cluster members_here} $members {
  set corners {}
  foreach inst $members_here {
    set box [$inst getBBox]
    set cell [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
    if {$corners eq ""} {
      set corners $cell
    } else {
      set corners [list [expr {min([lindex $corners 0], [lindex $cell 0])}] [expr {min([lindex $corners 1], [lindex $cell 1])}] \
        [expr {max([lindex $corners 2], [lindex $cell 2])}] [expr {max([lindex $corners 3], [lindex $cell 3])}]]
    }
  }
  dict set boxes $cluster $corners
}

# REACH FROM THE TOP REGISTERS
# Every flop and latch of the top that is not a spare. The partitions are
# hardened blocks and hold their own registers. Reach is the straight line
# from the register's centre to the nearest point of a cluster's box, or to
# the centre of a free spare. The rectilinear reach to the boxes, which a
# wire would take, is reported beside it.
set registers {}
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|SDF|DHL|DLL|ASYNC_DFF)} [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    lappend registers [list [$inst getName] {*}[centre $inst]]
  }
}

set farthest {0.0 "" ""}
set farthest_wire {0.0 "" ""}
foreach register $registers {
  lassign $register name x y
  set nearest ""
  set nearest_wire ""
  dict for {cluster box} $boxes {
    lassign $box left bottom right top
    set dx [expr {max($left - $x, 0.0, $x - $right)}]
    set dy [expr {max($bottom - $y, 0.0, $y - $top)}]
    if {$nearest eq "" || hypot($dx, $dy) < [lindex $nearest 0]} {
      set nearest [list [expr {hypot($dx, $dy)}] $cluster]
    }
    if {$nearest_wire eq "" || $dx + $dy < [lindex $nearest_wire 0]} {
      set nearest_wire [list [expr {$dx + $dy}] $cluster]
    }
  }
  if {$nearest ne "" && [lindex $nearest 0] >= [lindex $farthest 0]} {
    set farthest [list {*}$nearest $name]
  }
  if {$nearest_wire ne "" && [lindex $nearest_wire 0] >= [lindex $farthest_wire 0]} {
    set farthest_wire [list {*}$nearest_wire $name]
  }
}
lassign $farthest reach reach_cluster reach_register
lassign $farthest_wire wire_reach wire_cluster wire_register
result register_reach [format "%.1f um" $reach] "<= $reach_limit um to a cluster's box" \
  [expr {$reach_register ne "" && $reach <= $reach_limit}] \
  [expr {$reach_register eq "" ? "no top register or no cluster read" :
    [format "%d top registers, farthest %s from c%02d; rectilinear %.1f um, %s from c%02d" [llength $registers] \
      $reach_register $reach_cluster $wire_reach $wire_register $wire_cluster]}]

set kind_reach [dict create]
dict for {kind insts} $free {
  set points [lmap inst $insts {centre $inst}]
  set worst {0.0 ""}
  foreach register $registers {
    lassign $register name x y
    set nearest ""
    foreach point $points {
      lassign $point spare_x spare_y
      set distance [expr {hypot($spare_x - $x, $spare_y - $y)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest >= [lindex $worst 0]} {
      set worst [list $nearest $name]
    }
  }
  dict set kind_reach $kind $worst
}
set lacking [lmap kind $kinds {expr {[dict exists $free $kind] ? [continue] : $kind}}]
result free_kinds "[expr {[llength $kinds] - [llength $lacking]}]/[llength $kinds]" "a free spare of each kind" \
  [expr {[llength $lacking] == 0}] [expr {[llength $lacking] ? "none free: [first_few $lacking]" : ""}]

# REPORT
# The results, then the tables. A failed result stops the run once the
# tables are written.
set failed [catch {write_results $out/spares.rpt "spare cells of $::env(SPARES_DB)" {16 26 38} "spare checks"} message]
set report [open $out/spares.rpt a]

puts $report ""
puts $report "Spares of each kind by cluster, with * where the count differs from the plan"
set line [format "%-9s %4s" kind plan]
for {set cluster 0} {$cluster < $cluster_count} {incr cluster} {
  append line [format " %3s" [format c%02d $cluster]]
}
puts $report "$line  total"
foreach kind [concat $kinds tie] {
  set plan [expr {$kind eq "tie" ? 1 : [dict get $planned $kind]}]
  set line [format "%-9s %4d" $kind $plan]
  set total 0
  for {set cluster 0} {$cluster < $cluster_count} {incr cluster} {
    set count [expr {$kind eq "tie" ? [dict exists $ties $cluster] : [count_of $found "$cluster $kind"]}]
    incr total $count
    append line [format " %3s" [expr {$count == $plan ? $count : "$count*"}]]
  }
  puts $report "$line  $total"
}

puts $report ""
puts $report "Clusters (um)"
puts $report [format "%-7s %5s %5s %5s   %-31s   %s" cluster cells free used "bounding box" centroid]
foreach cluster [lsort -integer [dict keys $members]] {
  set cells 0
  set in_use 0
  set x 0.0
  set y 0.0
  foreach inst [dict get $members $cluster] {
    incr cells
    incr in_use [dict exists $used [$inst getName]]
    lassign [centre $inst] cell_x cell_y
    set x [expr {$x + $cell_x}]
    set y [expr {$y + $cell_y}]
  }
  set tie [dict exists $ties $cluster]
  puts $report [format "c%02d     %5d %5d %5d   %7.2f %7.2f %7.2f %7.2f   %7.2f %7.2f" $cluster $cells \
    [expr {$cells - $tie - $in_use}] $in_use {*}[dict get $boxes $cluster] [expr {$x / $cells}] [expr {$y / $cells}]]
}

puts $report ""
puts $report "Farthest top register from a free spare of each kind (um, straight line, centre to centre)"
puts $report [format "%-9s %5s %5s %9s  %s" kind free used distance register]
set used_kinds [dict create]
dict for {name inst} $used {
  dict incr used_kinds [lindex [dict get $spares $name] 2]
}
foreach kind $kinds {
  set free_here [expr {[dict exists $free $kind] ? [llength [dict get $free $kind]] : 0}]
  if {[dict exists $kind_reach $kind]} {
    lassign [dict get $kind_reach $kind] distance name
    puts $report [format "%-9s %5d %5d %9.1f  %s" $kind $free_here [count_of $used_kinds $kind] $distance $name]
  } else {
    puts $report [format "%-9s %5d %5d %9s  %s" $kind $free_here [count_of $used_kinds $kind] - "no free spare"]
  }
}
close $report

if {$failed} {
  puts "spares FAIL: $message"
  error $message
}
puts "spares PASS, see $out/spares.rpt"
