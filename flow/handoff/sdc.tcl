source [file dirname [file dirname [file normalize [info script]]]]/load.tcl
source $flow_dir/corners.tcl

load_stage finish
set mode $::env(HANDOFF_MODE)
set out $::env(HANDOFF_OUT)
# Each product names each level's constraints folder.
set sdc_dir $::env(SDC_DIR_$level)
file mkdir $out

# CONSTRAINTS OF THE MODE
# Both timing corners are loaded, so that the port delays count from the
# register nearest the mean clock arrival at either corner, on the routed
# parasitics.
read_fast_corner
read_spef $build/final/$level.spef
set ::clock_tree_built 1
read_sdc $sdc_dir/$mode.sdc
set_propagated_clock [all_clocks]

write_sdc -no_timestamp $out/${level}_$mode.sdc

# The writer names the slow library in every set_driving_cell. The name is
# dropped, so that a reader finds the cell in whichever corner it has loaded.
set file $out/${level}_$mode.sdc
set channel [open $file]
set text [read $channel]
close $channel
regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text
set channel [open $file w]
puts -nonewline $channel $text
close $channel
