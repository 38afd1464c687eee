source [file dirname [file dirname [file normalize [info script]]]]/load.tcl

load_stage finish
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
puts "[file tail $::env(HANDOFF_SDC)]: read on the final database of $level"
