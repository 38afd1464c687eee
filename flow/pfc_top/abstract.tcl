source [file dirname [file dirname [file normalize [info script]]]]/load.tcl

# PARTITION ABSTRACT
# Stands in for the partition's hand-off views until they exist. It is taken
# from the partition's placed database with ideal clocks, so its timing is an
# estimate.
load_stage place_detail
read_sdc $::env(VIEW_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

set out $::env(VIEW_DIR)
file mkdir $out
write_abstract_lef -bloat_occupied_layers $out/$level.lef
write_timing_model -library_name ${level}_$corner $out/${level}_$corner.lib
