source [file dirname [file normalize [info script]]]/load.tcl

set out $::env(FLAT_OUT)
set sdc_file $::env(CLOCK_TREE_SDC)
file mkdir $out

set core_clock clk
set offset_limit  30                      ;# ps, the top's share of skew at the partition inputs
set offset_corner FF                      ;# the share comes from the fastest path into a partition

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# SINKS
# Every register clock pin and every memory clock pin. A memory's clock pins
# are those that its Liberty view marks as clocks, since the register files'
# write clock launches nothing and is no register clock to the timer. A sink
# counts with the level or partition instance that holds it.
set failures {}
set memory_pins [dict create]
foreach memory [get_cells -hier -filter "is_memory"] {
  set master [get_property $memory ref_name]
  set found 0
  foreach pin [get_pins -of_objects $memory -filter "direction == input"] {
    if {[get_property [lindex [get_lib_pins $master/[get_name $pin]] 0] is_clock]} {
      dict set memory_pins [get_full_name $pin] 1
      incr found
    }
  }
  if {$found == 0} {
    lappend failures "memory [get_full_name $memory] has no clock pin"
  }
}
if {[dict size $memory_pins] == 0} {
  lappend failures "no memory clock pin found"
}

# A spare flop of the top holds its clock pin on its cluster's tie net, so
# it has no arrival and no place in the tree. It is left out, and counted,
# when its name is a spare flop's, no clock reaches its clock pin and a tie
# cell drives that pin's net.
proc on_tie_net {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return 0
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    if {[string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} {
      return 1
    }
  }
  return 0
}

set sinks [dict create]
set spare_flops {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  if {[string match spare_c*_DFF* $name] && [llength [get_property $pin clocks]] == 0 && [on_tie_net $pin]} {
    lappend spare_flops $name
    continue
  }
  dict set sinks $name $pin
}
foreach name [dict keys $memory_pins] {
  if {![dict exists $sinks $name]} {
    dict set sinks $name [get_pins $name]
  }
}

proc group_of {name} {
  set first [lindex [split $name /] 0]
  if {[string first / $name] >= 0 && [lsearch -exact $::instances $first] >= 0} {
    return $first
  }
  return $::top
}

# INSERTION DELAY
# Each sink's insertion delay is its rising arrival midway between the early
# and the late one, which stands close to the arrival without the SDC's 5%
# derates.
set insertion [dict create]
set other_clocks [dict create]
set unclocked {}
dict for {name pin} $sinks {
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {[llength $clocks] == 0} {
    lappend unclocked $name
    continue
  }
  if {[lsearch -exact $clocks $core_clock] < 0} {
    dict incr other_clocks [join $clocks ,]
    continue
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]
      || abs($early) > 1e20 || abs($late) > 1e20} {
    lappend unclocked $name
    continue
  }
  dict set insertion $name [expr {($early + $late) / 2.0}]
}
if {[llength $unclocked] > 0} {
  lappend failures "[llength $unclocked] sinks without a clock arrival, first [lindex $unclocked 0]"
}

# FIGURES
# For each group, and for all sinks together: the registers and memory clock
# pins counted, and the least, mean and greatest insertion delay.
set groups [concat $top $instances all]
set delays [dict create]
set register_delays [dict create]
set earliest [dict create]
set latest [dict create]
set counts [dict create]
dict for {name delay} $insertion {
  set kind [expr {[dict exists $memory_pins $name] ? "memories" : "registers"}]
  foreach group [list [group_of $name] all] {
    dict lappend delays $group $delay
    if {$kind eq "registers"} {
      dict lappend register_delays $group $delay
    }
    dict incr counts "$group $kind"
    if {![dict exists $earliest $group] || $delay < [lindex [dict get $earliest $group] 1]} {
      dict set earliest $group [list $name $delay]
    }
    if {![dict exists $latest $group] || $delay > [lindex [dict get $latest $group] 1]} {
      dict set latest $group [list $name $delay]
    }
  }
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc count {group kind} {
  return [expr {[dict exists $::counts "$group $kind"] ? [dict get $::counts "$group $kind"] : 0}]
}

set rows {}
foreach group $groups {
  if {![dict exists $register_delays $group]} {
    lappend failures "no register of $core_clock in $group"
    continue
  }
  set values [dict get $delays $group]
  set least [tcl::mathfunc::min {*}$values]
  set most [tcl::mathfunc::max {*}$values]
  set registers [dict get $register_delays $group]
  lappend rows [format "%-3s %-9s %9d %8d %8.1f %8.1f %8.1f %8.1f %9.1f" $corner $group \
    [count $group registers] [count $group memories] $least [mean $values] $most [expr {$most - $least}] \
    [expr {[tcl::mathfunc::max {*}$registers] - [tcl::mathfunc::min {*}$registers]}]]
}

# One netlist serves every instance, so each must count the same sinks.
set sizes [lsort -unique [lmap instance $instances {
  expr {[count $instance registers] + [count $instance memories]}
}]]
if {[llength $sizes] > 1} {
  lappend failures "the partition instances count different sinks ([join $sizes {, }])"
}

# OFFSET AT THE PARTITION INPUTS
# The partition's input delays count from the mean clock arrival at its own
# registers, and its minimum input delay leaves 30 ps of the fastest top path
# for the top register that launches the input to come earlier than that
# mean. For each instance: its register mean less the earliest top register
# that reaches any of its inputs.
set offsets {}
foreach instance $instances {
  set registers {}
  dict for {name delay} $insertion {
    if {[group_of $name] eq $instance && ![dict exists $memory_pins $name]} {
      lappend registers $delay
    }
  }
  set inputs [get_pins -of_objects [get_cells $instance] -filter "direction == input"]
  set launchers {}
  foreach point [get_fanin -to $inputs -flat -startpoints_only -trace_arcs all] {
    set name [get_full_name $point]
    if {[dict exists $insertion $name] && [group_of $name] eq $top} {
      lappend launchers [list $name [dict get $insertion $name]]
    }
  }
  if {[llength $registers] == 0 || [llength $launchers] == 0} {
    lappend failures "no registers or no top launch registers for $instance"
    continue
  }
  lassign [lindex [lsort -real -index 1 $launchers] 0] launch_name launch_delay
  set offset [expr {[mean $registers] - $launch_delay}]
  lappend offsets [list $instance $offset [llength $launchers] $launch_name $launch_delay]
  if {$corner eq $offset_corner && $offset > $offset_limit} {
    lappend failures [format "%s registers sit %.1f ps after the earliest top register into it, over %d ps" \
      $instance $offset $offset_limit]
  }
}

# REPORT
set report [open $out/clock_tree_$corner.rpt w]
puts $report "Insertion delay of $core_clock at $corner, flat over both levels, from $sdc_file with propagated clocks (ps)"
puts $report ""
set header [format "%-3s %-9s %9s %8s %8s %8s %8s %8s %9s" corner group registers memories min mean max skew "reg skew"]
puts $report $header
puts $header
foreach row $rows {
  puts $report $row
  puts $row
}
puts $report ""
foreach group $groups {
  if {[dict exists $earliest $group]} {
    lassign [dict get $earliest $group] first_name first_delay
    lassign [dict get $latest $group] last_name last_delay
    puts $report [format "%-9s earliest %7.1f %s" $group $first_delay $first_name]
    puts $report [format "%-9s latest   %7.1f %s" $group $last_delay $last_name]
  }
}
puts $report ""
puts $report "Memory clock pins"
foreach name [lsort [dict keys $memory_pins]] {
  if {[dict exists $insertion $name]} {
    puts $report [format "  %7.1f %s" [dict get $insertion $name] $name]
  } else {
    puts $report "  none    $name"
  }
}
puts $report ""
puts $report "Partition register mean less the earliest top register into its inputs (limit $offset_limit ps at $offset_corner)"
foreach offset $offsets {
  lassign $offset instance value count name delay
  set line [format "%-3s offset %-9s %7.1f  from %d top registers, earliest %.1f at %s" \
    $corner $instance $value $count $delay $name]
  puts $report $line
  puts $line
}
puts $report ""
dict for {clocks count} $other_clocks {
  puts $report "$count sinks on $clocks alone, not counted"
}
if {[llength $spare_flops] > 0} {
  puts $report "[llength $spare_flops] spare flops left out, their clock pins on tie nets"
  puts [format "%-3s %d spare flops left out, their clock pins on tie nets" $corner [llength $spare_flops]]
}
foreach name $unclocked {
  puts $report "no clock arrival at $name"
}
foreach failure $failures {
  puts $report "FAIL $failure"
}
close $report

if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  puts "clock tree FAIL at $corner, see $out/clock_tree_$corner.rpt"
  exit 1
}
puts "clock tree at $corner measured, see $out/clock_tree_$corner.rpt"
