set role $::env(HANDOFF_ROLE)
set out  $::env(HANDOFF_OUT)
set corner $::env(VIEW_CORNER)

# Each product names each level's constraints folder, and a grade's folder
# leaves to the level's own any file that the grade does not change.
proc constraint_file {level name} {
  set file $::env(SDC_DIR_$level)/$name
  if {![file exists $file]} {
    set file constraints/$level/$name
  }
  return $file
}

# The clock periods are the functional mode's own.
set channel [open [constraint_file pfc_top func.sdc]]
set text [read $channel]
close $channel
foreach name {core_period ring_period} {
  if {![regexp -line "^set $name (\\S+)\$" $text -> $name]} {
    error "[constraint_file pfc_top func.sdc] sets no $name"
  }
}

# TOP ALONE OR THE WRAPPER
# The top's own timing reads its routed netlist and parasitics with the
# partitions' views in the functional mode, and times gates with joined
# inputs one arc at a time, all as sign-off does. The wrapper holds the top's
# timing view as one cell, with nothing around it.
if {$role eq "layout"} {
  source [file dirname [file dirname [file normalize [info script]]]]/load.tcl
  load_stage finish
  read_spef $::env(HANDOFF_SPEF)
  set ::clock_tree_built 1
  read_sdc [constraint_file $level func.sdc]
  set_propagated_clock [all_clocks]
  source [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] tools joined_inputs.tcl]
} else {
  set platform $::env(PLATFORM_DIR)
  set level pfc_top
  set build $::env(BUILD_DIR)
  source flow/$level/settings.tcl
  foreach tag {RVT LVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${tag}_${corner}_nldm_*.lib*]] 0]
    }
  }
  foreach master $macro_masters {
    read_liberty $platform/lib/NLDM/$master.lib
  }
  read_liberty $::env(HANDOFF_VIEW)
  read_verilog $::env(HANDOFF_NETLIST)
  link_design ${level}_wrapper

  # The top's functional constraints on its ports. The crossings name
  # registers inside the top and do not apply here.
  source [constraint_file $level clocks.sdc]
  source [constraint_file $level drivers.sdc]
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports mbist_mode]
  source [constraint_file $level ports.sdc]
  set_propagated_clock [all_clocks]
}

proc rising_arrival {clock pin} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no rising arrival of $clock at [get_full_name $pin]"
  }
  return [list $early $late]
}

# REFERENCE REGISTERS
# The top's port delays count from the clock arrival at the register nearest
# the mean, its late arrival for setup and its early one for hold. The view
# counts them from its clock pins. Sign-off picks that register at each
# corner on its own parasitics, so its choice, from its timing facts, is
# measured here where it is given.
set references {}
if {$role eq "layout" && [info exists ::env(HANDOFF_FACTS)] && $::env(HANDOFF_FACTS) ne ""} {
  set channel [open $::env(HANDOFF_FACTS)]
  foreach line [split [read $channel] \n] {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "reference"} {
      dict set references [lindex $fields 1] [get_pins [string map {[ \\[ ] \\]} [lindex $fields 2]]]
    }
  }
  close $channel
  foreach clock {clk ring_clk} {
    if {![dict exists $references $clock]} {
      error "$::env(HANDOFF_FACTS) names no reference register of $clock"
    }
  }
}

# PORTS AS SIGN-OFF COUNTS THEM
# The layout tool requires an output from the early arrival at the reference
# register at setup and from its late one at hold, and credits the clock tree
# that the register shares with the launching one. Sign-off takes the late
# arrival at setup and the early one at hold for inputs and outputs alike,
# with no credit. The top's own slacks are therefore taken without the credit
# and moved to sign-off's arrivals, at sign-off's register where one is given.
set moves [dict create]
set measured [dict create]
if {$role eq "layout"} {
  set ::sta_crpr_enabled 0
  foreach clock {clk ring_clk} {
    set own [lindex [at_mean_arrival $clock] end]
    lassign [rising_arrival $clock $own] own_early own_late
    set reference [expr {[dict exists $references $clock] ? [dict get $references $clock] : $own}]
    lassign [rising_arrival $clock $reference] early late
    dict set measured $clock [list $early $late $reference]
    dict set moves $clock in,setup [expr {$own_late - $late}]
    dict set moves $clock in,hold [expr {$early - $own_early}]
    dict set moves $clock out,setup [expr {$late - $own_early}]
    dict set moves $clock out,hold [expr {$own_late - $early}]
  }
}

# WORST SLACK AT EACH PORT
# Setup and hold slack of the worst path from each input and to each output,
# in ps, with the pin group of the floorplan, the clock that the path is
# timed on and the pin where it ends. A path that only an exception bounds,
# such as the reset pins' set_max_delay, is left out, since the view holds
# no arc for it.
proc worst_path {side option port} {
  set worst ""
  foreach path [find_timing_paths -path_delay $side -group_path_count 1 $option $port] {
    if {[$path is_path_delay]} {
      continue
    }
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  return $worst
}

set table [open $out/${role}_$corner.tsv w]
foreach {group edge stretch patterns} $pin_groups {
  foreach port [get_ports $patterns] {
    set name [get_name $port]
    if {$name in {clk ring_clk}} {
      continue
    }
    set direction [expr {[get_property $port direction] eq "input" ? "in" : "out"}]
    set option [expr {$direction eq "in" ? "-from" : "-to"}]
    foreach {side check} {max setup min hold} {
      set path [worst_path $side $option $port]
      if {$path eq ""} {
        continue
      }
      set clock [get_property $path endpoint_clock]
      set clock [expr {$clock eq "" ? "-" : [get_name $clock]}]
      set slack [get_property $path slack]
      if {[dict exists $moves $clock]} {
        set slack [expr {$slack + [dict get $moves $clock $direction,$check]}]
      }
      set endpoint [get_full_name [get_property $path endpoint]]
      puts $table [join [list port $name $group $clock $direction $check [format %.1f $slack] $endpoint] \t]
    }
  }
}
dict for {clock arrival} $measured {
  lassign $arrival early late reference
  puts $table [join [list reference $clock [format %.1f $early] [format %.1f $late] [get_full_name $reference]] \t]
}
close $table
