source [file dirname [file normalize [info script]]]/load.tcl

set mode $::env(FLAT_MODE)
set out  $::env(FLAT_OUT)
file mkdir $out

# CONSTRAINTS
# The top's SDC of the mode, on the built tree. The partition's own SDC
# derates its memories, which have a typical view only, and the flat netlist
# needs the same.
set ::clock_tree_built 1
read_sdc [level_sdc $top $mode]
set_propagated_clock [all_clocks]
set typical_only [get_lib_cells -quiet {*/fakeram_256x128 */fakeregfile_32x46}]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late -cell_delay 1.10 $typical_only

# RESULTS
set results [open $out/${mode}_$corner.txt w]
foreach {side check} {max setup min hold} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  puts $results [format "%s %s %s %.1f %.1f" $mode $corner $check $worst $total]
}
close $results

report_checks -path_delay max -group_path_count 10 -digits 1 > $out/${mode}_${corner}_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $out/${mode}_${corner}_hold.rpt

# Paths that cross between the levels, both ways.
set part_pins [get_pins -of_objects [get_cells $instances]]
report_checks -path_delay max -through $part_pins -group_path_count 10 -digits 1 > $out/${mode}_${corner}_setup_cross.rpt
report_checks -path_delay min -through $part_pins -group_path_count 10 -digits 1 > $out/${mode}_${corner}_hold_cross.rpt
