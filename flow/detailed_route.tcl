source [file dirname [file normalize [info script]]]/load.tcl
source $flow_dir/corners.tcl

load_stage global_route
set out [stage_dir detailed_route]
file mkdir $out
read_fast_corner
set ::clock_tree_built 1
read_constraints $out/constraints.rpt
set_propagated_clock [all_clocks]
use_extraction_rules $platform/rcx_patterns.rules

# DETAILED ROUTE
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $out/route_drc.rpt

# REPAIR ON EXTRACTED WIRES
if {[info exists corner_scenes]} {
  extract_for_timing $platform/rcx_patterns.rules
  read_constraints $out/constraints_extracted.rpt
}
repair_routed_setup_and_hold $setup_margin $hold_margin $platform/rcx_patterns.rules
connect_supplies
save_stage detailed_route

# REPORT
report_route_violations $out/drc.rpt
check_antennas -report_file $out/antenna.rpt
extract_for_timing $platform/rcx_patterns.rules
report_scenes $out/slack.rpt
report_checks -path_delay max -scenes $corner -group_path_count $timing_paths -fields {fanout capacitance slew} \
  -digits 1 > $out/setup.rpt
report_checks -path_delay max -scenes $corner -from [all_registers -clock_pins] -to [all_registers -data_pins] \
  -group_path_count $timing_paths -digits 1 > $out/setup_internal.rpt
report_checks -path_delay min -scenes $fast_corner -group_path_count $timing_paths -digits 1 > $out/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/limits.rpt
report_clock_skew > $out/skew.rpt
report_design_area > $out/area.rpt
