source [file dirname [file dirname [file normalize [info script]]]]/load.tcl
source $flow_dir/corners.tcl

set out $::env(SPARES_DIR)/finish
set final $::env(SPARES_DIR)/final
file mkdir $out $final
read_def $::env(FINISH_DEF)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
connect_supplies

# CHECKS
check_placement -verbose -report_file_name $out/placement.rpt
drt::check_drc -output_file $out/drc.rpt
set violations [check_antennas -report_file $out/antenna.rpt]
if {![string is integer -strict $violations] || $violations > 0} {
  error "antenna check: $violations"
}
set wiring_faults [check_routed_wiring]
if {$wiring_faults > 0} {
  error "$wiring_faults wiring faults"
}

# TIMING
source $flow_dir/spares/constraints.tcl

# The constraints source the kit's wire and via resistances, which the
# extraction below needs, as in the flow's own finish.
read_fast_corner
set ::clock_tree_built 1
read_constraints $out/constraints.rpt
set_propagated_clock [all_clocks]

# HAND-OFF FILES
write_db $out/$level.odb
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
report_design_area > $out/area.rpt
