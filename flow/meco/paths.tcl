source [file dirname [file dirname [file normalize [info script]]]]/load.tcl
source $flow_dir/corners.tcl
source $flow_dir/spares/constraints.tcl

# The changed paths: every path into the 64 counter flops, at SS for setup
# and at FF for hold, on the stage's own extraction or on PATHS_SPEF.
set out [expr {[info exists ::env(PATHS_OUT)] ? $::env(PATHS_OUT) : "$::env(SPARES_DIR)/paths"}]
set spef [expr {[info exists ::env(PATHS_SPEF)] ? $::env(PATHS_SPEF) : "$::env(SPARES_DIR)/final/$level.spef"}]
file mkdir $out
read_db $::env(SPARES_DIR)/final/$level.odb
read_fast_corner
set ::clock_tree_built 1
read_constraints $out/constraints.rpt
set_propagated_clock [all_clocks]
read_spef $spef
if {[info exists corner_scenes]} {
  read_constraints $out/constraints_final.rpt
}

set counters [get_pins -of_objects [get_cells {u_ctrl.u_regs.*_count*}] -filter "direction == input && name == D"]
if {[llength $counters] != 64} {
  error "[llength $counters] counter D pins found, 64 expected"
}
report_checks -path_delay max -scenes $corner -to $counters -group_path_count 3 -digits 1 > $out/setup_SS.rpt
report_checks -path_delay min -scenes $fast_corner -to $counters -group_path_count 3 -digits 1 > $out/hold_FF.rpt
set channel [open $out/slack.rpt w]
puts $channel "endpoint\tsetup_SS_ps\thold_FF_ps"
foreach pin $counters {
  set name [get_full_name $pin]
  set setup [get_property [lindex [find_timing_paths -path_delay max -scenes $corner -to $pin] 0] slack]
  set hold [get_property [lindex [find_timing_paths -path_delay min -scenes $fast_corner -to $pin] 0] slack]
  puts $channel [format "%s\t%.1f\t%.1f" $name $setup $hold]
}
close $channel
