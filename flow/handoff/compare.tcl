package require json

lassign $argv work signoff_dir def_file report_file
set corners {SS TT FF}
set gap_limit 5.0                         ;# ps

proc read_table {file} {
  if {![file exists $file]} {
    error "$file is missing"
  }
  set channel [open $file]
  set rows [split [string trim [read $channel]] \n]
  close $channel
  return [lmap row $rows {split $row \t}]
}

# REFERENCE
# The top's own sign-off serves when its run read the DEF that is handed off.
# Otherwise the top's own timing of its routed netlist, made by the same
# target, stands in.
set reference layout
set reason "no sign-off run of the top in $signoff_dir"
set json_file $signoff_dir/report.json
if {[file exists $json_file]} {
  set channel [open $json_file]
  set signoff [json::json2dict [read $channel]]
  close $channel
  set inputs [dict get $signoff inputs]
  set current [lindex [exec sha256sum $def_file] 0]
  set read_same 0
  foreach key [dict keys $inputs *.def] {
    if {[dict get $inputs $key] eq $current} {
      set read_same 1
    }
  }
  if {!$read_same} {
    set reason "the sign-off run in $signoff_dir read no DEF equal to $def_file"
  } else {
    set reference signoff
    set reason "sign-off run in $signoff_dir, verdict [dict get $signoff verdict], on the same DEF"
  }
}

# Worst slack of each group, clock, direction and check, from the rows of
# one session, with the port and endpoint of that worst path and the clock
# arrivals at its reference registers.
proc group_slacks {file} {
  set worst [dict create]
  set ports [dict create]
  set arrivals [dict create]
  set worst_ports [dict create]
  foreach row [read_table $file] {
    switch -- [lindex $row 0] {
      port {
        if {[llength $row] != 8} {
          error "unexpected port line in $file: [join $row { }]"
        }
        lassign $row kind port group clock direction check slack endpoint
        set key [list $group $clock $direction $check]
        dict set ports [list $port $direction $check] $key
        if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
          dict set worst $key $slack
          dict set worst_ports $key [list $port $endpoint]
        }
      }
      reference {
        lassign $row kind clock early late pin
        dict set arrivals $clock [list $early $late $pin]
      }
      default {
        error "unexpected line in $file: [join $row { }]"
      }
    }
  }
  return [list $worst $ports $arrivals $worst_ports]
}

# The sign-off's facts give, for each endpoint, the slack of its worst path
# and that path's startpoint. Inputs are judged by the paths that start at
# them, outputs by their own endpoint. Each port keeps the group and clock
# that the top's own timing found for it. The startpoint of each endpoint
# and check is returned too.
proc signoff_slacks {file ports} {
  set worst [dict create]
  set starts [dict create]
  foreach row [read_table $file] {
    if {[lindex $row 0] ne "slack"} {
      continue
    }
    if {[llength $row] != 7} {
      error "unexpected slack line in $file: [join $row { }]"
    }
    lassign $row kind side check output slack endpoint startpoint
    set check [lindex $check end]
    dict set starts [list $endpoint $check] $startpoint
    set direction [expr {$output ? "out" : "in"}]
    set port [expr {$output ? $endpoint : $startpoint}]
    if {![dict exists $ports [list $port $direction $check]]} {
      continue
    }
    set key [dict get $ports [list $port $direction $check]]
    set slack [expr {1000.0 * $slack}]
    if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
      dict set worst $key $slack
    }
  }
  return [list $worst $starts]
}

# SHIFT TO THE REFERENCE REGISTER
# The view's slack as if its port delays counted from the top's reference
# register, as sign-off counts them: from its late arrival at setup and its
# early one at hold, for inputs and outputs alike. Inputs arrive later by
# that arrival and outputs are required later by it.
proc shifted {slack direction check early late} {
  switch -- $direction,$check {
    in,setup  { return [expr {$slack - $late}] }
    in,hold   { return [expr {$slack + $early}] }
    out,setup { return [expr {$slack + $late}] }
    out,hold  { return [expr {$slack - $early}] }
  }
}

proc figure {value} {
  return [expr {$value eq "-" ? "-" : [format %.1f $value]}]
}

set channel [open $report_file w]
puts $channel "reference: $reference ($reason)"
puts "compared with the $reference: $reason"
set summary [dict create]
set group_faults {}
set group_count 0
foreach corner $corners {
  lassign [group_slacks $work/view_$corner.tsv] view
  lassign [group_slacks $work/layout_$corner.tsv] layout ports arrivals worst_ports
  set starts [dict create]
  if {$reference eq "signoff"} {
    set facts $signoff_dir/timing/func/$corner/sta.tsv
    lassign [signoff_slacks $facts $ports] chosen starts

    # The shift must use the register that sign-off counted from.
    foreach row [read_table $facts] {
      if {[lindex $row 0] eq "reference"} {
        lassign $row kind clock pin
        if {![dict exists $arrivals $clock] || [lindex [dict get $arrivals $clock] 2] ne $pin} {
          error "sign-off counts $clock at $corner from $pin, but $work/layout_$corner.tsv measured another register"
        }
      }
    }
  } else {
    set chosen $layout
  }

  puts $channel ""
  puts $channel "corner $corner"
  dict for {clock arrival} $arrivals {
    lassign $arrival early late pin
    puts $channel "  $clock at the top's reference register $pin: $early ps early, $late ps late"
  }
  puts $channel [format "%-16s %-9s %-4s %-6s %9s %9s %9s %9s %9s %9s  %s" group clock dir check view shifted layout \
    $reference view-ref shift-ref against]
  foreach key [lsort -unique [concat [dict keys $view] [dict keys $layout]]] {
    lassign $key group clock direction check
    incr group_count
    set slack [expr {[dict exists $view $key] ? [dict get $view $key] : "-"}]
    set own [expr {[dict exists $layout $key] ? [dict get $layout $key] : "-"}]
    set other [expr {[dict exists $chosen $key] ? [dict get $chosen $key] : "-"}]
    set against $reference
    set hidden ""

    # Sign-off lists one path for each endpoint. Where the group's worst
    # input path ends at an endpoint whose listed path starts elsewhere,
    # sign-off does not show that path, and the top's own timing on the
    # same parasitics stands in for the group.
    if {$reference eq "signoff" && $direction eq "in" && [dict exists $worst_ports $key]} {
      lassign [dict get $worst_ports $key] port endpoint
      set start [list $endpoint $check]
      if {![dict exists $starts $start] || [dict get $starts $start] ne $port} {
        set other $own
        set against layout
        set hidden "(sign-off lists $endpoint from [expr {[dict exists $starts $start] ? [dict get $starts $start] : {no path}}])"
      }
    }
    set moved "-"
    set raw_difference "-"
    set difference "-"
    if {$slack ne "-" && [dict exists $arrivals $clock]} {
      set moved [shifted $slack $direction $check {*}[lrange [dict get $arrivals $clock] 0 1]]
    }
    if {$moved ne "-" && $other ne "-"} {
      set raw_difference [expr {$slack - $other}]
      set difference [expr {$moved - $other}]
      dict lappend summary [list $corner $direction $check] [list $slack $moved $other]
      if {abs($difference) > $gap_limit} {
        lappend group_faults [format "%s %s %s %s %s: view from the reference register %.1f ps, %s %.1f ps (%+.1f) FAIL" \
          $corner $group $clock $direction $check $moved $against $other $difference]
      }
    } else {
      lappend group_faults "$corner $group $clock $direction $check: view [figure $slack] ps, $against [figure $other] ps, nothing to compare FAIL"
    }
    puts $channel [format "%-16s %-9s %-4s %-6s %9s %9s %9s %9s %9s %9s  %s" $group $clock $direction $check \
      [figure $slack] [figure $moved] [figure $own] [figure [expr {[dict exists $chosen $key] ? [dict get $chosen $key] : "-"}]] \
      [figure $raw_difference] [figure $difference] [string trim "$against $hidden"]]
  }
}

# WORST OVER ALL PORTS
# Each corner, path kind and check must come within the gap limit of the
# reference, timed from the reference register.
set faults 0
puts $channel ""
foreach corner $corners {
  foreach {direction label} {in port-to-register out register-to-port} {
    foreach check {setup hold} {
      set key [list $corner $direction $check]
      if {![dict exists $summary $key]} {
        error "no $label $check slack at $corner to compare"
      }
      set views {}
      set moved {}
      set others {}
      foreach triple [dict get $summary $key] {
        lassign $triple one two three
        lappend views $one
        lappend moved $two
        lappend others $three
      }
      set worst_view [tcl::mathfunc::min {*}$views]
      set worst_moved [tcl::mathfunc::min {*}$moved]
      set worst_other [tcl::mathfunc::min {*}$others]
      set gap [expr {$worst_moved - $worst_other}]
      set result [expr {abs($gap) > $gap_limit ? "FAIL" : "pass"}]
      if {$result eq "FAIL"} {
        incr faults
      }
      set line [format "%s %-17s %-5s %s %6.1f ps, view from its clock pin %6.1f ps (%+.1f), from the reference register %6.1f ps (%+.1f) %s" \
        $corner $label $check $reference $worst_other $worst_view [expr {$worst_view - $worst_other}] \
        $worst_moved $gap $result]
      puts $channel $line
      puts $line
    }
  }
}

# EVERY PIN GROUP
# Each group, clock, direction and check must also come within the gap
# limit, since the worst over all ports can hide a group far off.
foreach line $group_faults {
  puts $channel $line
  puts $line
}
set line "[expr {$group_count - [llength $group_faults]}] of $group_count pin groups within $gap_limit ps of the $reference"
puts $channel $line
puts $line
close $channel

if {$faults > 0} {
  puts "$faults of [expr {4 * [llength $corners]}] comparisons differ from the $reference by more than $gap_limit ps"
}
if {$faults > 0 || [llength $group_faults] > 0} {
  exit 1
}
