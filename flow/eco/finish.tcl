source [file dirname [file dirname [file normalize [info script]]]]/load.tcl
source $flow_dir/eco/common.tcl

read_db $eco/repair_FF/$level.odb
set block [ord::get_db_block]
set out $eco/finish
set final $eco/final
file mkdir $out $final

# FILL
filler_placement $filler_cells
connect_supplies
check_placement -verbose -report_file_name $out/placement.rpt

# CHECKS
drt::check_drc -output_file $out/drc.rpt
set violations [check_antennas -report_file $out/antenna.rpt]
if {![string is integer -strict $violations] || $violations > 0} {
  error "antenna check: $violations"
}
set wiring_faults [check_routed_wiring]
if {$wiring_faults > 0} {
  error "$wiring_faults wiring faults after fill"
}

# HAND-OFF FILES
write_db $final/$level.odb
write_def $final/$level.def
write_verilog -remove_cells $physical_cells $final/$level.v
extract_as_signoff
write_spef $final/$level.spef
report_design_area > $out/area.rpt
