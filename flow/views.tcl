source [file dirname [file normalize [info script]]]/load.tcl

load_stage finish
set out [stage_dir views]
file mkdir $out
set ::clock_tree_built 1
read_constraints $out/constraints_$corner.rpt
set_propagated_clock [all_clocks]
read_spef $build/final/$level.spef

# TIMING VIEW
write_timing_model -library_name ${level}_$corner $out/${level}_$corner.lib

# ABSTRACT
# Every routing layer of the block is closed over the die, so the top routes
# across it on M7 alone. Pins and the M6 supply straps stay open.
if {$corner eq $abstract_corner} {
  write_abstract_lef -bloat_occupied_layers $out/$level.lef
}
