source [file dirname [file normalize [info script]]]/load.tcl

set out $::env(FLAT_OUT)
set mode $::env(FLAT_MODE)
file mkdir $out

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc [level_sdc pfc_top $mode]
set_propagated_clock [all_clocks]
set typical_only [get_lib_cells -quiet {*/fakeram_256x128 */fakeregfile_32x46}]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late -cell_delay 1.10 $typical_only

# PATHS
# The worst path of each kind, setup at SS and hold at FF. Delay cells are
# the kit's HB cells, which only hold repair and the ring tree's delay use.
set ring_registers [all_registers -clock ring_clk -edge_triggered]
set core_registers [all_registers -clock clk -edge_triggered]
# The crossings and reset pins have no hold check in func, where the
# bounds stand, and shift times them on one tester edge. Each entry names
# the mode and corner sessions that must report it.
set kinds [list \
  "ring to core" {func_SS shift_SS shift_FF} [list -from $ring_registers -to $core_registers] \
  "core to ring" {func_SS shift_SS shift_FF} [list -from $core_registers -to $ring_registers] \
  "ring_rst_n" {func_SS shift_SS shift_FF} [list -from [get_ports ring_rst_n]] \
  "rst_n" {func_SS shift_SS shift_FF} [list -from [get_ports rst_n]] \
  "lkp_rsp_ready" {func_SS func_FF} [list -from [get_ports lkp_rsp_ready]] \
  "evict_ready" {func_SS func_FF} [list -from [get_ports evict_ready]] \
]
set check [dict get {SS max FF min} $corner]
set channel [open $out/${mode}_$corner.rpt w]
puts $channel [format "%-14s %-5s %8s %8s %8s %8s %s" path check slack arrival data "delay cells" endpoint]
set unread {}
foreach {kind sessions selection} $kinds {
  if {"${mode}_$corner" ni $sessions} {
    continue
  }
  set paths [find_timing_paths -path_delay $check {*}$selection -group_path_count 1]
  if {[llength $paths] == 0} {
    lappend unread $kind
    continue
  }
  set path [lindex $paths 0]
  with_output_to_variable text {report_checks -path_delay $check {*}$selection -digits 1}
  set data 0.0
  set delay_cells 0.0
  set started 0
  set arrival ""
  foreach line [split $text \n] {
    if {[regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+[v^]\s+(\S+)\s+\((\S+)\)} $line -> delay time pin cell]} {
      if {$started} {
        set data [expr {$data + $delay}]
        if {[string match HB* $cell]} {
          set delay_cells [expr {$delay_cells + $delay}]
        }
      }
      set started 1
    } elseif {[regexp {^\s*([-0-9.]+)\s+data arrival time} $line -> arrival]} {
      break
    }
  }
  if {$arrival eq ""} {
    lappend unread $kind
    continue
  }
  puts $channel [format "%-14s %-5s %8.1f %8.1f %8.1f %8.1f %s" $kind [dict get {max setup min hold} $check] \
    [sta::time_sta_ui [$path slack]] $arrival $data $delay_cells [get_full_name [get_property $path endpoint]]]
}
close $channel
if {[llength $unread] > 0} {
  error "no path or no report for: [join $unread {, }]"
}
