source [file dirname [file normalize [info script]]]/load.tcl

load_stage scan_stitch
set out [stage_dir place_detail]
file mkdir $out
read_constraints $out/constraints.rpt
set_routing_layers -signal $signal_layers -clock $clock_layers

detailed_placement
improve_placement
check_placement -verbose -report_file_name $out/placement.rpt
connect_supplies

save_stage place_detail
file mkdir $build/place
write_def $build/place/$level.def
write_verilog $build/place/$level.v

# REPORT
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $out/slack.rpt
report_tns -digits 1 >> $out/slack.rpt
report_checks -path_delay max -group_path_count $timing_paths -fields {fanout capacitance slew} \
  -digits 1 > $out/setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/limits.rpt
report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] \
  -group_path_count $timing_paths -digits 1 > $out/setup_internal.rpt
report_design_area > $out/area.rpt

# NETLIST FOR THE EQUIVALENCE PROOF
# The RTL leaves the scan outputs unconnected, so this copy drops those ports.
# The database on disk keeps them.
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[string match "$scan_out_port\\\[*" [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog $build/place/${level}_equiv.v
