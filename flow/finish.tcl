source [file dirname [file normalize [info script]]]/load.tcl
source $flow_dir/corners.tcl

load_stage eco
set out [stage_dir finish]
set final $build/final
file mkdir $out $final
read_fast_corner
set ::clock_tree_built 1
read_constraints $out/constraints.rpt
set_propagated_clock [all_clocks]

# FILL
# Plain fillers only. Decap cells carry M1 shapes that can break spacing to
# the wires already routed.
filler_placement $filler_cells
connect_supplies
check_placement -verbose -report_file_name $out/placement.rpt

# CHECKS
drt::check_drc -output_file $out/drc.rpt
check_antennas -report_file $out/antenna.rpt
set wiring_faults [check_routed_wiring]
if {$wiring_faults > 0} {
  error "$wiring_faults wiring faults after fill"
}

# HAND-OFF FILES
save_stage finish
write_db $final/$level.odb
write_def $final/$level.def
write_verilog -remove_cells $physical_cells $final/$level.v
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final/$level.spef

# REPORT
read_spef $final/$level.spef
if {[info exists corner_scenes]} {
  read_constraints $out/constraints_final.rpt
}
report_scenes $out/slack.rpt
report_checks -path_delay max -scenes $corner -group_path_count $timing_paths -fields {fanout capacitance slew} \
  -digits 1 > $out/setup.rpt
report_checks -path_delay min -scenes $fast_corner -group_path_count $timing_paths -digits 1 > $out/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/limits.rpt
report_clock_skew > $out/skew.rpt
report_design_area > $out/area.rpt
