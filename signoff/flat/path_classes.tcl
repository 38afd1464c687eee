source [file dirname [file normalize [info script]]]/load.tcl

set mode  $::env(FLAT_MODE)
set out   $::env(FLAT_OUT)
set check [dict get {SS setup FF hold} $corner]
file mkdir $out

# CONSTRAINTS
# The mode's sign-off SDC on the built tree, with the memories derated as in
# the other flat checks. CLASS_SDC replaces it for every mode.
set sdc [level_sdc $design $mode]
if {[info exists ::env(CLASS_SDC)] && $::env(CLASS_SDC) ne ""} {
  set sdc $::env(CLASS_SDC)
}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set typical_only [get_lib_cells -quiet {*/fakeram_256x128 */fakeregfile_32x46}]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late -cell_delay 1.10 $typical_only

# OBJECTS
proc in_partition {cell} {
  set name [get_full_name $cell]
  foreach inst $::instances {
    if {[string first $inst/ $name] == 0} {
      return 1
    }
  }
  return 0
}

set macros {}
foreach memory $memories {
  lappend macros {*}[get_cells -quiet -hierarchical -filter "ref_name == $memory"]
}
set memory_inputs [get_pins -quiet -of_objects $macros -filter "direction == input"]

set core_registers {}
set top_registers {}
set partition_registers {}
foreach cell [all_registers -clock clk -edge_triggered -cells] {
  if {[get_property $cell is_macro]} {
    continue
  }
  lappend core_registers $cell
  if {[in_partition $cell]} {
    lappend partition_registers $cell
  } else {
    lappend top_registers $cell
  }
}
set data_inputs [lsearch -all -inline -not -regexp [all_inputs -no_clocks] {^(rst_n|ring_rst_n)$}]
set outputs [all_outputs]

# Ports of the top, by interface.
set ring_registers {}
if {$design eq $top} {
  set ring_registers [all_registers -clock ring_clk -edge_triggered -cells]
  set reset_pins [get_ports {rst_n ring_rst_n}]
  set lookup_request [get_ports {lkp_req_valid lkp_req_key* lkp_req_tag*}]
  set insert [get_ports {ins_valid ins_key* ins_action*}]
  set readies [get_ports {lkp_rsp_ready evict_ready}]
  set core_outputs [get_ports {lkp_req_ready lkp_rsp_* ins_ready evict_valid evict_key* evict_action* evict_reason*}]
  set ring_inputs [get_ports {ring_in_valid ring_in_data* ring_out_ready}]
  set ring_outputs [get_ports {ring_in_ready ring_out_valid ring_out_data*}]
  set scan_outputs [get_ports scan_out*]
}

# CLASSES
# Each class names the level it is read on, the modes that give its setup at
# SS and its hold at FF, and one or more sets of path options, of which the
# worst path counts. Hold across the ring crossings is cut in func and mbist,
# where the clocks are asynchronous, so it is read in shift, where both clocks
# run in phase from the tester.
set classes {}
proc path_class {name level setup_modes hold_modes args} {
  lappend ::classes [list $name $level $setup_modes $hold_modes $args]
}

path_class "partition, register to register" pfc_part {func mbist} {func mbist} \
  {-from core_registers -to core_registers}
path_class "partition, inputs" pfc_part {func mbist} {func mbist} \
  {-from data_inputs}
path_class "partition, outputs" pfc_part {func mbist} {func mbist} \
  {-to outputs}

path_class "top, register to register" pfc_top {func mbist} {func mbist} \
  {-from top_registers -to top_registers}
path_class "top, ring crossings" pfc_top {func mbist} {shift} \
  {-from ring_registers -to core_registers} \
  {-from core_registers -to ring_registers} \
  {-from reset_pins}
path_class "top, lookup request inputs" pfc_top {func mbist} {func mbist} \
  {-from lookup_request}
path_class "top, insert inputs" pfc_top {func mbist} {func mbist} \
  {-from insert}
path_class "top, ready inputs" pfc_top {func mbist} {func mbist} \
  {-from readies}
path_class "top, core outputs" pfc_top {func mbist} {func mbist} \
  {-to core_outputs}
path_class "top, ring ports" pfc_top {func mbist} {func mbist} \
  {-from ring_inputs} \
  {-to ring_outputs}
path_class "top, scan outputs" pfc_top {func mbist} {func mbist} \
  {-to scan_outputs}
path_class "spine, flat" pfc_top {func mbist} {func mbist} \
  {-from top_registers -to partition_registers} \
  {-from partition_registers -to top_registers}
path_class "memory read data" pfc_top {func mbist} {func mbist} \
  {-from macros -to core_registers}
path_class "memory inputs, func" pfc_top {func} {func} \
  {-to memory_inputs}
path_class "memory inputs, mbist" pfc_top {mbist} {mbist} \
  {-to memory_inputs}
path_class "scan shift, flat" pfc_top {shift} {shift} \
  {}

if {[info exists ::env(CLASS_EXTRA)] && $::env(CLASS_EXTRA) ne ""} {
  source $::env(CLASS_EXTRA)
}

# WORST PATH OF EACH CLASS
# Each option takes one of the object lists above by name. Every list must
# hold something, since an empty -from or -to would time every path.
proc worst_path {options} {
  set arguments {}
  foreach {option name} $options {
    if {![info exists ::$name] || [llength [set ::$name]] == 0} {
      error "$option $name matches nothing"
    }
    lappend arguments $option [set ::$name]
  }
  set delay [dict get {setup max hold min} $::check]
  set ends [find_timing_paths -path_delay $delay {*}$arguments -sort_by_slack -group_path_count 1]
  set worst ""
  foreach end $ends {
    set slack [sta::time_sta_ui [$end slack]]
    if {abs($slack) > 1e10} {
      continue
    }
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
  }
  return $worst
}

set results [open $out/${design}_${mode}_$corner.tsv w]
set failures 0
set modes_key [dict get {setup 2 hold 3} $check]
foreach class $classes {
  lassign $class name level
  if {$level ne $design || [lsearch -exact [lindex $class $modes_key] $mode] < 0} {
    continue
  }
  set worst ""
  set reason "no path"
  foreach options [lindex $class 4] {
    if {[catch {worst_path $options} found]} {
      set worst ""
      set reason $found
      break
    }
    if {$found ne "" && ($worst eq "" || [lindex $found 0] < [lindex $worst 0])} {
      set worst $found
    }
  }
  if {$worst eq ""} {
    puts $results [join [list $name $check $mode FAIL $reason] \t]
    puts "FAIL $name, $check in $mode: $reason"
    incr failures
  } else {
    puts $results [join [list $name $check $mode [format %.1f [lindex $worst 0]] {*}[lrange $worst 1 2]] \t]
  }
}
puts $results "end"
close $results
if {$failures > 0} {
  error "$failures path classes failed in $mode at $corner"
}
