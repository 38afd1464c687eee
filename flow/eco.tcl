source [file dirname [file normalize [info script]]]/load.tcl

load_stage detailed_route
set out [stage_dir eco]
file mkdir $out

# SETUP AT THE SLOW CORNER ALONE
# Sign-off times each corner in a session of its own and counts the port
# budgets from the register nearest that corner's mean clock arrival. With
# both corners loaded the flow counts from another register, and its
# extraction gives less wire capacitance, so the slow corner is repaired
# here once more, alone and with the margin that covers the difference.
if {$eco_setup_margin > 0} {
  set ::clock_tree_built 1
  read_constraints $out/constraints.rpt
  set_propagated_clock [all_clocks]
  repair_routed_setup $eco_setup_margin $platform/rcx_patterns.rules
  connect_supplies
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  report_worst_slack -max -digits 1 > $out/slack.rpt
}
save_stage eco
