source [file dirname [file dirname [file normalize [info script]]]]/load.tcl
source $flow_dir/corners.tcl
source $flow_dir/scan.tcl

load_stage place_detail
set out [stage_dir cts]
file mkdir $out
read_fast_corner
read_constraints $out/constraints.rpt
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

# PORT BUFFERS
buffer_ports -inputs -buffer_cell $port_buffer
detailed_placement

# MEMORY CLOCK PINS OFF THE TREE
# The tree builder gives memories and blocks a macro tree of their own, which
# clocked a top's memory well before its registers. The memory clock pins are
# taken off the clock net here and hung on a register leaf after the tree is
# built. The partitions stay on, since the tree balances their clk pins to
# the insertion delay that their views give.
set block [ord::get_db_block]
set memory_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macro_masters} {
    continue
  }
  foreach pin $memory_clock_pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    lappend memory_pins [list $iterm [clock_root $iterm]]
    $iterm disconnect
  }
}

# CLOCK TREE
build_clock_tree $clock_buffers $clock_max_skew

# A derivative of the top can balance its trees further once they are built.
if {[info exists clock_tree_hooks]} {
  foreach hook $clock_tree_hooks {
    source $hook
  }
}

# MEMORY CLOCK PINS ON THE REGISTER TREE
# Each memory clock pin takes a buffer of its own, driven from the branch
# above the register leaf of its clock that lies nearest to it, so that its
# latency is that of the registers that feed and read it. Hung on the leaf
# itself, the memory pins slowed that leaf's edge to 124 ps at TT.
proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

set leaves [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set net [$clock_pin getNet]
  if {$net eq "NULL" || [dict exists $leaves [$net getName]]} {
    continue
  }
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      dict set leaves [$net getName] [list [clock_root $clock_pin] $net [pin_location $term]]
    }
  }
}

set report [open $out/memory_clocks.rpt w]
foreach entry $memory_pins {
  lassign $entry iterm root
  lassign [pin_location $iterm] x y
  set best ""
  set best_distance inf
  dict for {name leaf} $leaves {
    lassign $leaf leaf_root net location
    if {$leaf_root ne $root} {
      continue
    }
    lassign $location leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  if {$best eq ""} {
    close $report
    error "no register leaf of $root for $name"
  }
  set leaf_driver ""
  foreach term [$best getITerms] {
    if {[$term isOutputSignal]} {
      set leaf_driver [$term getInst]
    }
  }
  set branch [[$leaf_driver findITerm A] getNet]
  $iterm connect $branch
  set buffer [insert_buffer -buffer_cell [[$leaf_driver getMaster] getName] -load_pins [get_pins $name] \
    -buffer_name memory_clock -net_name memory_clock]
  puts $report [format "%-40s beside %-24s on %-22s %6.1f um from the leaf driver" $name [$best getName] \
    [$branch getName] [ord::dbu_to_microns $best_distance]]
}
close $report

# PORT BUDGETS ON THE BUILT TREE
set ::clock_tree_built 1
read_constraints $out/constraints_tree.rpt
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_wire_layer

# RESET PINS IN SCAN SHIFT
# Scan shift times rst_n and ring_rst_n as inputs of their own clocks, with no
# exception, and the ring clock's tree is about 370 ps shorter than the core
# clock's. The flow SDC bounds both pins as asynchronous and gives them no
# hold check, so their paths into the synchronizers get the shift mode's
# input delays here, for hold repair alone.
set_input_delay -min 0 {*}[at_mean_arrival clk] [get_ports rst_n] -add_delay
set_input_delay -min 0 {*}[at_mean_arrival ring_clk] [get_ports ring_rst_n] -add_delay

# REPAIR AT BOTH CORNERS
estimate_parasitics -placement
if {[info exists corner_scenes]} {
  read_constraints $out/constraints_estimated.rpt
  set_wire_rc -clock -layer $clock_wire_layer
}
repair_setup_and_hold

detailed_placement
check_placement -verbose -report_file_name $out/placement.rpt
connect_supplies
save_stage cts

# REPORT
estimate_parasitics -placement
report_scenes $out/slack.rpt
report_clock_skew > $out/skew.rpt
report_clock_latency >> $out/skew.rpt
set sink_pins {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $block_masters} {
    lappend sink_pins [$inst getName]/clk
  }
}
foreach entry $memory_pins {
  set iterm [lindex $entry 0]
  lappend sink_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
file delete $out/sinks.rpt
foreach scene [list $corner $fast_corner] {
  foreach pin $sink_pins {
    report_arrival -scene $scene [get_pins $pin] >> $out/sinks.rpt
  }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/limits.rpt
report_design_area > $out/area.rpt
report_checks -path_delay max -scenes $corner -group_path_count $timing_paths -fields {fanout capacitance slew} \
  -digits 1 > $out/setup.rpt
report_checks -path_delay min -scenes $fast_corner -group_path_count $timing_paths -digits 1 > $out/hold.rpt
