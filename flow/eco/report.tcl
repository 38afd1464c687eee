source [file dirname [file dirname [file normalize [info script]]]]/load.tcl
source $flow_dir/eco/common.tcl

# One session for each corner and mode, with the sign-off's mode constraints
# and parasitics extracted as sign-off extracts them, so that these figures
# can be set beside the sign-off's.
set mode $::env(ECO_MODE)
read_db $eco/final/$level.odb
set block [ord::get_db_block]
set out $eco/finish
set ::clock_tree_built 1
read_sdc constraints/$level/$mode.sdc
set_propagated_clock [all_clocks]
extract_as_signoff

# Sign-off counts port delays from the mean clock arrival at the registers,
# and this timer from the clock port, so the slack between registers alone is
# given beside the slack over all paths.
proc register_slack {side} {
  set path [lindex [find_timing_paths -path_delay $side -from [all_registers -clock_pins] \
    -to [all_registers -data_pins]] 0]
  return [get_property $path slack]
}

set channel [open $out/slack_${mode}_$corner.rpt w]
puts $channel [format "%-6s %-3s all paths: setup %8.1f hold %8.1f  register to register: setup %8.1f hold %8.1f" \
  $mode $corner [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
  [register_slack max] [register_slack min]]
close $channel
report_checks -path_delay max -group_path_count 5 -digits 1 > $out/setup_${mode}_$corner.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $out/hold_${mode}_$corner.rpt
