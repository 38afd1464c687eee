source [file dirname [file dirname [file normalize [info script]]]]/load.tcl
source $flow_dir/eco/common.tcl

# Setup is repaired in the slow corner's session, hold in both, each on
# parasitics extracted as sign-off extracts them.
set check [dict get {SS setup FF hold} $corner]
set input [dict get {SS route FF repair_SS} $corner]
read_db $eco/$input/$level.odb
set block [ord::get_db_block]
set out $eco/repair_$corner
file mkdir $out
set ::clock_tree_built 1
read_constraints $out/constraints.rpt
set_propagated_clock [all_clocks]
extract_as_signoff

# ENDPOINTS OF THE PATCH
# The data and scan inputs of every new and changed register, and the scan
# input of each flop that follows a spliced segment.
set endpoints {}
set channel [open $eco/cones/cones.tsv]
while {[gets $channel line] >= 0} {
  lassign [split $line \t] kind state name
  if {$kind eq "register"} {
    lappend endpoints [escaped $name]/D [escaped $name]/SI
  }
}
close $channel
set channel [open $eco/transplant/splices.txt]
while {[gets $channel line] >= 0} {
  lappend endpoints [lindex $line 0]/SI
}
close $channel

proc endpoint_slack {pins side} {
  set worst 1e30
  foreach name $pins {
    set pin [get_pins $name]
    set slack [get_property $pin slack_$side]
    if {![string is double -strict $slack]} {
      error "no $side slack at $name"
    }
    set worst [expr {min($worst, $slack)}]
  }
  return $worst
}

set report [open $out/endpoints.rpt w]
puts $report [format "before repair: setup %.1f ps, hold %.1f ps over %d endpoints" \
  [endpoint_slack $endpoints max] [endpoint_slack $endpoints min] [llength $endpoints]]
report_worst_slack -max -digits 1 > $out/before_setup.rpt
report_worst_slack -min -digits 1 > $out/before_hold.rpt

# REPAIR
# Cells of the release are neither resized nor moved, and its nets that the
# patch did not touch get no buffer, so repair acts on the paths of the patch
# alone. It runs only where an endpoint of the patch misses its margin,
# because every moved cell reroutes its nets. The flow's port constraints
# differ from sign-off's port budgets, so a port path of the release can read
# short here and must stay as it is.
set released [read_released]
foreach inst [$block getInsts] {
  if {[dict exists $released [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
set channel [open $eco/transplant/held_nets.txt]
foreach name [split [read $channel] \n] {
  set net [$block findNet $name]
  if {$name ne "" && $net ne "NULL"} {
    $net setDoNotTouch 1
  }
}
close $channel
global_route -start_incremental
set before [cell_snapshot]
if {$check eq "setup" && [endpoint_slack $endpoints max] < $eco_setup_margin} {
  repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap
}
if {[endpoint_slack $endpoints min] < $eco_hold_margin} {
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $eco_hold_margin
  set_dont_use $hold_cells
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
legalize_new_cells $released
check_placement -verbose -report_file_name $out/placement.rpt
connect_supplies
set rerouted [release_changed_nets $before $out/cells.txt]
global_route -end_incremental
routing $out
write_db $out/$level.odb

# REPORT
set channel [open $out/rerouted.txt w]
puts $channel [join $rerouted \n]
close $channel
extract_as_signoff
puts $report [format "after repair: setup %.1f ps, hold %.1f ps" \
  [endpoint_slack $endpoints max] [endpoint_slack $endpoints min]]
close $report
report_worst_slack -max -digits 1 > $out/setup.rpt
report_worst_slack -min -digits 1 > $out/hold.rpt
report_checks -path_delay max -group_path_count 20 -digits 1 -fields {fanout capacitance slew} > $out/setup_paths.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $out/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/limits.rpt
