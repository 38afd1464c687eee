source [file dirname [file normalize [info script]]]/load.tcl
source $flow_dir/corners.tcl

load_stage place_detail
set out [stage_dir cts]
file mkdir $out
read_fast_corner
read_constraints $out/constraints.rpt
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

# PORT BUFFERS
# Every input gets a buffer of its own at the pin, so that the top drives one
# known load and sign-off finds a cell at each port. Outputs leave from
# registers.
buffer_ports -inputs -buffer_cell $port_buffer
detailed_placement

# CLOCK TREE
build_clock_tree $clock_buffers $clock_max_skew

# MEMORY CLOCK PINS
# The tree gives each memory a leaf buffer of its own. That buffer must hang
# from a branch that also feeds register leaves, not from a tree of its own,
# so that the memory's latency follows the registers that feed and read it.
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc register_sinks {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

set memory_pins {}
set report [open $out/memory_clocks.rpt w]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin $memory_clock_pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      continue
    }
    lappend memory_pins "[$inst getName]/$pin"
    set leaf_net [$iterm getNet]
    set leaf ""
    foreach term [$leaf_net getITerms] {
      if {[$term isOutputSignal]} {
        set leaf [$term getInst]
      }
    }
    set shared 0
    if {$leaf ne ""} {
      set branch [[$leaf findITerm A] getNet]
      foreach term [$branch getITerms] {
        if {![$term isOutputSignal] && [$term getInst] ne $leaf} {
          incr shared [register_sinks [output_net [$term getInst]]]
        }
      }
      puts $report "[$inst getName]/$pin leaf [$leaf_net getName] branch [$branch getName] $shared registers beside it"
    }
    if {$shared == 0} {
      close $report
      error "[$inst getName]/$pin shares no branch of the tree with a register"
    }
  }
}
close $report

# PORT BUDGETS ON THE BUILT TREE
# The port delays count from the mean register arrival once the tree exists,
# so the SDC is read again before any repair.
set ::clock_tree_built 1
read_constraints $out/constraints_tree.rpt
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_wire_layer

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
foreach pin $memory_pins {
  report_arrival -scene $corner [get_pins $pin] >> $out/memory_clocks.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/limits.rpt
report_design_area > $out/area.rpt
report_checks -path_delay max -scenes $corner -group_path_count $timing_paths -fields {fanout capacitance slew} \
  -digits 1 > $out/setup.rpt
report_checks -path_delay min -scenes $fast_corner -group_path_count $timing_paths -digits 1 > $out/hold.rpt
