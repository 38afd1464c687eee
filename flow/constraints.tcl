source [file dirname [file normalize [info script]]]/load.tcl

set out [stage_dir constraints]
file mkdir $out

read_verilog $::env(NETLIST)
link_design $level
read_constraints $out/constraints.rpt 0

file copy -force $out/constraints.rpt $out/checked
