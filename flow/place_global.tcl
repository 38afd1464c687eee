source [file dirname [file normalize [info script]]]/load.tcl

load_stage scan_swap
set out [stage_dir place_global]
file mkdir $out
read_constraints $out/constraints.rpt 0
set_routing_layers -signal $signal_layers -clock $clock_layers

global_placement -timing_driven -density $place_density

connect_supplies
save_stage place_global

# REPORT
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $out/slack.rpt
report_tns -digits 1 >> $out/slack.rpt
report_checks -path_delay max -group_path_count $timing_paths -fields {fanout capacitance slew} \
  -digits 1 > $out/setup.rpt
report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] \
  -group_path_count $timing_paths -digits 1 > $out/setup_internal.rpt
report_design_area > $out/area.rpt
