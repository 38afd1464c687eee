source [file dirname [file dirname [file normalize [info script]]]]/load.tcl
source $flow_dir/scan.tcl
source $flow_dir/eco/common.tcl

set out $eco/transplant
file mkdir $out
read_db $build/finish/$level.odb
set block [ord::get_db_block]
set db [ord::get_db]

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc must_find_inst {name} {
  set inst [$::block findInst [escaped $name]]
  if {$inst eq "NULL"} {
    error "the routed top has no instance $name"
  }
  return $inst
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "eco_net_[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# START
# The fill goes, so that new cells find free sites. It is placed again at the
# end. Every other cell of the release keeps its place.
remove_fillers
set released {}
foreach inst [$block getInsts] {
  dict set released [$inst getName] [$inst getPlacementStatus]
}
set released_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    lappend released_nets [$net getName]
  }
}
global_route -start_incremental
set touched {}

# PATCH
set registers {}
set gates {}
set inputs {}
set outputs {}
set data {}
set channel [open $eco/cones/cones.tsv]
foreach line [split [read $channel] \n] {
  if {$line eq ""} {
    continue
  }
  set fields [split $line \t]
  switch [lindex $fields 0] {
    register { lappend registers [lrange $fields 1 end] }
    gate     { lappend gates [lrange $fields 1 end] }
    input    { lappend inputs [lrange $fields 1 end] }
    output   { lappend outputs [lrange $fields 1 end] }
    data     { lappend data [lrange $fields 1 end] }
    default  { error "unknown line in the cone list: $line" }
  }
}
close $channel

# OLD CONES
# Each changed register loses its data input. Gates whose outputs then drive
# nothing go, and so on back to the leaves, so logic that still feeds other
# registers stays.
set removed {}
set dead {}
foreach entry $registers {
  lassign $entry kind name master
  if {$kind eq "new"} {
    continue
  }
  set iterm [[must_find_inst $name] findITerm D]
  lappend dead [[$iterm getNet] getName]
  $iterm disconnect
}
while {[llength $dead] > 0} {
  set net [$block findNet [lindex $dead 0]]
  set dead [lrange $dead 1 end]
  if {$net eq "NULL"} {
    continue
  }
  if {[llength [loads_of $net]] > 0 || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver [driver_of $net]
  if {$driver eq ""} {
    odb::dbNet_destroy $net
    continue
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(SDF|DFF|ICG|DLL|DHL)} [$master getName]]} {
    continue
  }
  set busy 0
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL" && [$term getNet] ne $net} {
      set other [$term getNet]
      if {[llength [loads_of $other]] > 0 || [llength [$other getBTerms]] > 0} {
        set busy 1
      }
    }
  }
  if {$busy} {
    continue
  }
  foreach term [$inst getITerms] {
    set input [$term getNet]
    if {[$term isInputSignal] && $input ne "NULL"} {
      lappend dead [$input getName]
      dict set touched [$input getName] 1
    }
  }
  lappend removed "[$inst getName] [$master getName]"
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}

# NEW REGISTERS
# New flops are created as scan flops. Their scan input, scan enable and
# clock are joined further down.
set created {}
foreach entry $registers {
  lassign $entry kind name master
  if {$kind ne "new"} {
    continue
  }
  set twin [scan_twin $master]
  if {$twin eq ""} {
    error "$master has no scan twin"
  }
  set inst [odb::dbInst_create $block [$db findMaster $twin] [escaped $name]]
  lappend created $inst
}

# NEW CONES
set new_nets {}
foreach entry $gates {
  lassign $entry id master original
  set inst [odb::dbInst_create $block [$db findMaster $master] $id]
  if {$inst eq "NULL"} {
    error "cannot create $id ($master)"
  }
  lappend created $inst
}
foreach entry $outputs {
  lassign $entry id pin name
  set net [odb::dbNet_create $block $name]
  [[$block findInst $id] findITerm $pin] connect $net
  dict set new_nets $name $net
}

proc reference_net {reference} {
  lassign $reference kind first second
  switch $kind {
    new {
      return [dict get $::new_nets $first]
    }
    port {
      set bterm [$::block findBTerm $first]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "the routed top has no port net $first"
      }
      return [$bterm getNet]
    }
    register -
    pin {
      set net [output_net [must_find_inst $first] $second]
      dict set ::touched [$net getName] 1
      return $net
    }
  }
  error "unknown cone reference $reference"
}

foreach entry $inputs {
  lassign $entry id pin reference
  [[$block findInst $id] findITerm $pin] connect [reference_net [split $reference " "]]
}
foreach entry $data {
  lassign $entry name pin reference
  [[must_find_inst $name] findITerm $pin] connect [reference_net [split $reference " "]]
}
foreach inst $created {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set touched [[$iterm getNet] getName] 1
    }
  }
}

# PLACEMENT
# Each new cell goes to the middle of the cells it connects to, repeated so
# that chains of new cells settle between their ends. Legalization then moves
# new cells only.
set new_names [lmap inst $created {$inst getName}]
set place {}
for {set round 0} {$round < 20} {incr round} {
  foreach inst $created {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer eq $inst} {
          continue
        }
        if {[dict exists $released [$peer getName]]} {
          lassign [center $peer] x y
        } elseif {[dict exists $place [$peer getName]]} {
          lassign [dict get $place [$peer getName]] x y
        } else {
          continue
        }
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] > 0} {
      dict set place [$inst getName] [list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
        [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
    }
  }
}
foreach inst $created {
  if {![dict exists $place [$inst getName]]} {
    error "[$inst getName] connects to nothing placed"
  }
  $inst setLocation {*}[dict get $place [$inst getName]]
  $inst setPlacementStatus PLACED
}

# SCAN
# The new flops of each module form one segment, spliced into the core chain
# whose flop lies nearest, ahead of that flop's successor. A segment of odd
# length ends in an inverter, so that every chain still reads back what it
# is fed.
set chain_order {}
set channel [open $build/scan_stitch/chains.tsv]
gets $channel
while {[gets $channel line] >= 0} {
  lassign [split $line \t] chain position flop
  dict lappend chain_order $chain $flop
}
close $channel

set segments {}
foreach inst [lrange $created 0 [expr {[llength $created] - [llength $gates] - 1}]] {
  set module [lindex [split [$inst getName] .] end-1]
  dict lappend segments $module $inst
}

set spliced {}
set inverters 0
dict for {module flops} $segments {
  set xs {}
  set ys {}
  foreach inst $flops {
    lassign [dict get $place [$inst getName]] x y
    lappend xs $x
    lappend ys $y
  }
  set middle [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  set best ""
  dict for {chain names} $chain_order {
    if {$chain < [lindex [lsearch -inline -index 0 $scan_chains clk] 1]} {
      continue
    }
    set root [lindex [lsearch -inline -index 0 $scan_chains clk] 1]
    set last [expr {$root + [lindex [lsearch -inline -index 0 $scan_chains clk] 2]}]
    if {$chain >= $last || [llength $names] + [llength $flops] > $scan_chain_max} {
      continue
    }
    for {set position 0} {$position < [llength $names] - 1} {incr position} {
      set here [distance $middle [center [must_find_inst [lindex $names $position]]]]
      if {$best eq "" || $here < [lindex $best 0]} {
        set best [list $here $chain $position]
      }
    }
  }
  if {$best eq ""} {
    error "no core chain can take the $module segment"
  }
  lassign $best -> chain position
  set names [dict get $chain_order $chain]
  set after [must_find_inst [lindex $names $position]]
  set before [must_find_inst [lindex $names [expr {$position + 1}]]]

  # Nearest neighbour order from the flop before the splice.
  set order {}
  set here [center $after]
  set left $flops
  while {[llength $left] > 0} {
    set pick [lindex [lsort -integer -index 1 [lmap inst $left {list $inst [distance $here [dict get $place [$inst getName]]]}]] 0 0]
    lappend order $pick
    set here [dict get $place [$pick getName]]
    set left [lsearch -all -inline -not -exact $left $pick]
  }

  set scan_input [$before findITerm SI]
  set previous [$scan_input getNet]
  $scan_input disconnect
  dict set touched [$previous getName] 1
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst QN]
  }
  if {[llength $order] % 2 == 1} {
    set inverter [odb::dbInst_create $block [$db findMaster $scan_inverter] "eco_scan_inverter_$inverters"]
    incr inverters
    [$inverter findITerm A] connect $previous
    set previous [odb::dbNet_create $block "[$inverter getName]_out"]
    [$inverter findITerm Y] connect $previous
    $inverter setLocation {*}$here
    $inverter setPlacementStatus PLACED
    lappend created $inverter
  }
  $scan_input connect $previous
  dict set touched [$previous getName] 1

  set names [linsert $names [expr {$position + 1}] {*}[lmap inst $order {$inst getName}]]
  dict set chain_order $chain $names
  lappend spliced [list $module $chain [$after getName] [llength $order] [llength $names] [$before getName]]
}

# Scan enable and clock come from the nearest net of each kind that has room:
# a scan enable net under its fanout limit, and a clock leaf net under the
# largest load that a leaf of the release drives.
proc net_place {net} {
  set driver [driver_of $net]
  if {$driver eq ""} {
    return ""
  }
  return [center [$driver getInst]]
}

set enable_nets {}
set leaf_nets {}
set leaf_limit 0
foreach inst [$block getInsts] {
  if {![is_scan_flop [[$inst getMaster] getName]] || [lsearch -exact $new_names [$inst getName]] >= 0} {
    continue
  }
  set enable [[$inst findITerm SE] getNet]
  if {$enable ne "NULL"} {
    dict set enable_nets [$enable getName] $enable
  }
  set clock [[$inst findITerm CLK] getNet]
  if {$clock ne "NULL" && [clock_root [$inst findITerm CLK]] eq "clk" && [string match clknet_leaf_* [$clock getName]]} {
    dict set leaf_nets [$clock getName] $clock
  }
}
dict for {name net} $leaf_nets {
  set leaf_limit [expr {max($leaf_limit, [llength [loads_of $net]])}]
}

proc nearest_with_room {nets place limit} {
  set best ""
  dict for {name net} $nets {
    if {[llength [loads_of $net]] >= $limit} {
      continue
    }
    set where [net_place $net]
    if {$where eq ""} {
      continue
    }
    set here [distance $place $where]
    if {$best eq "" || $here < [lindex $best 0]} {
      set best [list $here $net]
    }
  }
  if {$best eq ""} {
    error "no net with room near $place"
  }
  return [lindex $best 1]
}

set clocking {}
foreach inst $created {
  if {![is_scan_flop [[$inst getMaster] getName]]} {
    continue
  }
  set where [dict get $place [$inst getName]]
  set enable [nearest_with_room $enable_nets $where $scan_enable_fanout]
  [$inst findITerm SE] connect $enable
  set clock [nearest_with_room $leaf_nets $where $leaf_limit]
  [$inst findITerm CLK] connect $clock
  dict set touched [$enable getName] 1
  dict set touched [$clock getName] 1
  lappend clocking [list [$inst getName] [$clock getName] [$enable getName]]
}
connect_supplies

# LEGALIZATION
foreach inst [$block getInsts] {
  if {[dict exists $released [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $released [$inst getName]]} {
    $inst setPlacementStatus [dict get $released [$inst getName]]
  }
}
check_placement -verbose -report_file_name $out/placement.rpt

# ROUTING
# The touched nets lose their wires and are routed again from new guides.
dict for {name value} $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
write_db $out/$level.odb

# REPORTS
set report [open $out/transplant.rpt w]
puts $report "cells removed: [llength $removed]"
puts $report "cells added: [llength $created]"
puts $report "nets touched: [dict size $touched]"
foreach entry $spliced {
  lassign $entry module chain after count length
  puts $report "segment $module: $count flops into chain $chain after $after, chain now $length flops"
}
close $report
set channel [open $out/splices.txt w]
foreach entry $spliced {
  puts $channel [list [lindex $entry 5] [lindex $entry 0]]
}
close $channel
set channel [open $out/released.tsv w]
dict for {name status} $released {
  puts $channel "$name\t$status"
}
close $channel
set channel [open $out/held_nets.txt w]
foreach name $released_nets {
  if {![dict exists $touched $name] && [$block findNet $name] ne "NULL"} {
    puts $channel $name
  }
}
close $channel
set channel [open $out/removed.txt w]
puts $channel [join $removed \n]
close $channel
set channel [open $out/clocking.txt w]
puts $channel [join $clocking \n]
close $channel
set channel [open $out/chains.tsv w]
puts $channel "chain\tposition\tflop"
dict for {chain names} $chain_order {
  set position 0
  foreach name $names {
    puts $channel "$chain\t$position\t$name"
    incr position
  }
}
close $channel
