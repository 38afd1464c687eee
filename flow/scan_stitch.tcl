source [file dirname [file normalize [info script]]]/load.tcl
source $flow_dir/scan.tcl

load_stage place_global
set block [ord::get_db_block]
set db [ord::get_db]
set out [stage_dir scan_stitch]
file mkdir $out

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "the design has no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

# Removes the tie cell that holds a scan output low until stitching, with the
# buffers that placement put behind it. Cells that also drive other nets stay.
proc free_scan_output {output_net} {
  set net $output_net
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "[$output_net getName] has no driver"
    }
    if {$net ne $output_net && [llength [$net getITerms]] > 1} {
      return
    }
    set master [[$driver getMaster] getName]
    if {[string match TIE* $master]} {
      odb::dbInst_destroy $driver
      if {$net ne $output_net} {
        odb::dbNet_destroy $net
      }
      return
    }
    if {![string match BUF* $master]} {
      error "[$output_net getName] is driven by [$driver getName] ($master), not by a tie cell"
    }
    set upstream [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    if {$net ne $output_net} {
      odb::dbNet_destroy $net
    }
    set net $upstream
  }
}

# SCAN FLOPS BY CLOCK DOMAIN
set domains {}
foreach inst [$block getInsts] {
  if {[is_scan_flop [[$inst getMaster] getName]]} {
    set root [clock_root [$inst findITerm CLK]]
    if {$root eq ""} {
      error "cannot trace the clock of [$inst getName]"
    }
    dict lappend domains $root $inst
  }
}
foreach root [dict keys $domains] {
  if {[lsearch -index 0 $scan_chains $root] < 0} {
    error "flops on clock $root have no chains planned"
  }
}

# CHAIN ORDER
# Each domain is cut into vertical bands of equal flop count, one a chain.
# A chain runs south along the west half of its band and back north along
# the east half, so both of its ends lie near the pins on the north edge.
set chains {}
foreach plan $scan_chains {
  lassign $plan root first count
  if {![dict exists $domains $root]} {
    continue
  }
  set flops {}
  foreach inst [dict get $domains $root] {
    lappend flops [list $inst {*}[center $inst]]
  }
  set flops [lsort -integer -index 1 $flops]
  set per_chain [expr {int(ceil([llength $flops] / double($count)))}]
  if {$per_chain > $scan_chain_max} {
    error "clock $root needs $per_chain flops a chain, over $scan_chain_max"
  }
  for {set chain 0} {$chain < $count} {incr chain} {
    set band [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    set half [expr {[llength $band] / 2}]
    set south [lsort -integer -decreasing -index 2 [lrange $band 0 [expr {$half - 1}]]]
    set north [lsort -integer -index 2 [lrange $band $half end]]
    dict set chains [expr {$first + $chain}] [lmap item [concat $south $north] {lindex $item 0}]
  }
}

# STITCH
# SDFH flops have only QN, so every stage inverts. A chain of odd length
# drives its scan output through an inverter, one of even length through a
# buffer, and each reads back what it was fed.
dict for {index flops} $chains {
  set previous [port_net "$scan_in_port\[$index\]"]
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
      [$inst findITerm QN] connect $previous
    }
  }

  set output_net [[$block findBTerm "$scan_out_port\[$index\]"] getNet]
  free_scan_output $output_net

  set master [expr {[llength $flops] % 2 == 1 ? $scan_inverter : $scan_buffer}]
  set driver [odb::dbInst_create $block [$db findMaster $master] "scan_out_driver_$index"]
  [$driver findITerm A] connect $previous
  [$driver findITerm Y] connect $output_net
  lassign [center [lindex $flops end]] x y
  $driver setLocation $x $y
  $driver setPlacementStatus PLACED
}

connect_supplies

# CHAIN REPORT
set report [open $out/chains.rpt w]
dict for {index flops} $chains {
  puts $report "chain $index [llength $flops] flops"
}
close $report
set order [open $out/chains.tsv w]
puts $order "chain\tposition\tflop"
dict for {index flops} $chains {
  set position 0
  foreach inst $flops {
    puts $order "$index\t$position\t[$inst getName]"
    incr position
  }
}
close $order

# SCAN ENABLE TREE
# The flow SDC times scan_en at the core clock, so the tree that the fanout
# limit (read with the constraints) builds is then repaired for setup like
# any other path.
read_constraints $out/constraints.rpt
estimate_parasitics -placement
repair_design
repair_timing -setup
connect_supplies

save_stage scan_stitch
