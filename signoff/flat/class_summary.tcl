set class_dir [lindex $argv 0]
set sessions [lrange $argv 1 end]

# Every session must have run to its end. A missing file, a missing end
# line or a FAIL row fails the report.
set failures {}
set worst [dict create]
set order {}
foreach session $sessions {
  set file $class_dir/$session.tsv
  if {![file exists $file]} {
    lappend failures "$session wrote no results"
    continue
  }
  set channel [open $file]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  if {[lindex $lines end] ne "end"} {
    lappend failures "$session stopped before its end"
  }
  foreach line [lrange $lines 0 end-1] {
    lassign [split $line \t] name check mode slack start end
    if {$slack eq "FAIL"} {
      lappend failures "$name, $check in $mode: $start"
      continue
    }
    if {![string is double -strict $slack]} {
      lappend failures "$session: unreadable line '$line'"
      continue
    }
    if {[lsearch -exact $order $name] < 0} {
      lappend order $name
    }
    if {![dict exists $worst $name $check] || $slack < [lindex [dict get $worst $name $check] 0]} {
      dict set worst $name $check [list $slack $mode $start $end]
    }
  }
}

# One line a class, with the setup path at SS and the hold path at FF.
set report [open $class_dir/path_classes.rpt w]
foreach channel [list stdout $report] {
  puts $channel [format "%-32s %-5s %9s %-6s %s" class check slack mode path]
}
foreach name $order {
  foreach check {setup hold} {
    if {![dict exists $worst $name $check]} {
      lappend failures "$name has no $check path"
      continue
    }
    lassign [dict get $worst $name $check] slack mode start end
    foreach channel [list stdout $report] {
      puts $channel [format "%-32s %-5s %9.1f %-6s %s -> %s" $name "$check" $slack "$mode" $start $end]
    }
  }
}
close $report

if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "path classes FAIL: $failure"
  }
  exit 1
}
puts "path classes: [llength $order] classes, setup at SS and hold at FF, see $class_dir/path_classes.rpt"
