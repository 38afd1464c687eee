source [file dirname [file normalize [info script]]]/load.tcl

set out $::env(FLAT_OUT)
file mkdir $out

# The partition's budgets are checked in its functional mode, where the test
# pins are held and every other port is timed.
set ::clock_tree_built 1
read_sdc [level_sdc $design func]
set_propagated_clock [all_clocks]
set typical_only [get_lib_cells -quiet {*/fakeram_256x128 */fakeregfile_32x46}]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late -cell_delay 1.10 $typical_only

# Early and late arrival of each edge of clk at a pin, as
# {rise_early rise_late fall_early fall_late}, with "" where none arrives.
proc arrivals {pin} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  set times {"" "" "" ""}
  foreach line [split $text \n] {
    if {![string match "(clk ^)*" [string trim $line]]} {
      continue
    }
    if {[regexp {r (\S+):(\S+) f (\S+):(\S+)} $line -> rise_early rise_late fall_early fall_late]} {
      set times [lmap time [list $rise_early $rise_late $fall_early $fall_late] {
        expr {[string is double -strict $time] ? $time : ""}
      }]
    }
  }
  return $times
}

# Mean clock arrival, midway between early and late, at the rising-edge
# registers whose names begin with the prefix. Macros are no sinks of the tree.
proc mean_register_arrival {prefix} {
  set total 0.0
  set count 0
  foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
    if {![string match $prefix* [get_full_name $pin]] || [get_property [get_cells -of_objects $pin] is_macro]} {
      continue
    }
    lassign [arrivals $pin] early late
    if {$early eq "" || $late eq ""} {
      continue
    }
    set total [expr {$total + ($early + $late) / 2.0}]
    incr count
  }
  if {$count == 0} {
    error "no clocked register under '$prefix'"
  }
  return [expr {$total / $count}]
}

# Times at one leaf pin against the registers' mean: the latest and earliest
# arrival, and the required times of setup and hold where the pin drives an
# output. Each is "" where the pin is not timed.
proc pin_budget {pin mean} {
  lassign [arrivals $pin] rise_early rise_late fall_early fall_late
  set lates [lsearch -all -inline -not -exact [list $rise_late $fall_late] ""]
  set earlies [lsearch -all -inline -not -exact [list $rise_early $fall_early] ""]
  if {[llength $lates] == 0} {
    return {"" "" "" ""}
  }
  set late [expr {[tcl::mathfunc::max {*}$lates] - $mean}]
  set early [expr {[tcl::mathfunc::min {*}$earlies] - $mean}]
  set setup_required ""
  set hold_required ""
  set setup_slack [get_property $pin slack_max]
  set hold_slack [get_property $pin slack_min]
  if {[string is double -strict $setup_slack] && abs($setup_slack) < 1e20} {
    set setup_required [expr {$late + $setup_slack}]
  }
  if {[string is double -strict $hold_slack] && abs($hold_slack) < 1e20} {
    set hold_required [expr {$early - $hold_slack}]
  }
  return [list $late $early $setup_required $hold_required]
}

# PARTITION ALONE
# What the partition's SDC assumes, at the first cell behind each input and
# at the cell that drives each output, counted from the mean clock arrival at
# its registers.
if {$design eq $block} {
  set mean [mean_register_arrival ""]
  set table [open $out/assumed_$corner.tsv w]
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name eq "clk"} {
      continue
    }
    set direction [get_property $port direction]
    set pins [get_pins -quiet -of_objects [get_nets -of_objects $port] \
      -filter [expr {$direction eq "input" ? "direction == input" : "direction == output"}]]
    foreach pin $pins {
      set times [pin_budget $pin $mean]
      if {[lindex $times 0] ne ""} {
        puts $table [join [list $name $direction [get_full_name $pin] {*}$times] \t]
      }
    }
  }
  close $table
  puts [format "partition alone, %s: mean register clock arrival %.1f ps" $corner $mean]
  exit 0
}

# EACH INSTANCE IN THE TOP
# The same pins, timed flat in the routed top. An input may arrive no later
# (SS) and no earlier (FF) than assumed, and an output may be required no
# sooner (SS) and no later (FF).
set judged [dict get {SS setup FF hold} $corner]
set table [open $out/assumed_$corner.tsv]
set assumed [split [string trim [read $table]] \n]
close $table

set report [open $out/budgets_$corner.rpt w]
puts $report [format "%-8s %-20s %-6s %-5s %9s %9s %9s" instance port side check assumed real margin]
set failures 0
set worst [dict create]
foreach inst $instances {
  set mean [mean_register_arrival $inst/]
  puts [format "%s, %s: mean register clock arrival %.1f ps" $inst $corner $mean]
  foreach row $assumed {
    lassign [split $row \t] port direction pin late early setup_required hold_required
    set real [pin_budget [get_pins $inst/$pin] $mean]
    lassign $real real_late real_early real_setup_required real_hold_required
    if {$direction eq "input" && $judged eq "setup"} {
      set check arrival
      set pair [list $late $real_late [expr {$late - $real_late}]]
    } elseif {$direction eq "input"} {
      set check arrival
      set pair [list $early $real_early [expr {$real_early - $early}]]
    } elseif {$judged eq "setup"} {
      if {$setup_required eq "" || $real_setup_required eq ""} continue
      set check required
      set pair [list $setup_required $real_setup_required [expr {$real_setup_required - $setup_required}]]
    } else {
      if {$hold_required eq "" || $real_hold_required eq ""} continue
      set check required
      set pair [list $hold_required $real_hold_required [expr {$hold_required - $real_hold_required}]]
    }
    if {[lindex $pair 1] eq ""} {
      puts $report [format "%-8s %-20s %-6s %-5s %9.1f %9s %9s" $inst $port $direction $judged [lindex $pair 0] untimed ""]
      incr failures
      continue
    }
    # The worst pin of each bus of each instance goes into the report.
    regsub {\[\d+\]$} $port {[*]} bus
    set key [list $inst $bus $direction]
    if {![dict exists $worst $key] || [lindex $pair 2] < [lindex [dict get $worst $key] 2]} {
      dict set worst $key $pair
    }
  }
}
dict for {key pair} $worst {
  lassign $key inst bus direction
  lassign $pair expected real margin
  puts $report [format "%-8s %-20s %-6s %-5s %9.1f %9.1f %9.1f" $inst $bus $direction $judged $expected $real $margin]
  if {$margin < 0} {
    incr failures
  }
}
close $report
if {$failures > 0} {
  puts "$failures port budgets at $corner are tighter in the top than the partition's SDC assumes, see $out/budgets_$corner.rpt"
  exit 1
}
puts "every port budget at $corner holds, see $out/budgets_$corner.rpt"
