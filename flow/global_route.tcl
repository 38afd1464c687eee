source [file dirname [file normalize [info script]]]/load.tcl
source $flow_dir/corners.tcl

load_stage cts
set out [stage_dir global_route]
file mkdir $out
read_fast_corner
set ::clock_tree_built 1
read_constraints $out/constraints.rpt
set_propagated_clock [all_clocks]

# GLOBAL ROUTE
# The router stops with an error on any overflow that it can't remove.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $out/congestion.rpt -verbose

# REPAIR ON THE ROUTES
estimate_parasitics -global_routing
if {[info exists corner_scenes]} {
  read_constraints $out/constraints_routed.rpt
}
repair_setup_and_hold
detailed_placement
check_placement -verbose -report_file_name $out/placement.rpt
connect_supplies

# The repair moved and added cells, so the routes are made again.
global_route -congestion_report_file $out/congestion.rpt -verbose
save_stage global_route

# REPORT
estimate_parasitics -global_routing
report_scenes $out/slack.rpt
report_checks -path_delay max -scenes $corner -group_path_count $timing_paths -fields {fanout capacitance slew} \
  -digits 1 > $out/setup.rpt
report_checks -path_delay min -scenes $fast_corner -group_path_count $timing_paths -digits 1 > $out/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/limits.rpt
check_antennas -report_file $out/antenna.rpt
report_design_area > $out/area.rpt
report_checks -path_delay max -scenes $corner -from [all_registers -clock_pins] -to [all_registers -data_pins] \
  -group_path_count $timing_paths -digits 1 > $out/setup_internal.rpt
