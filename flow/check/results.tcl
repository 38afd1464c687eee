set results {}
proc result {name figure limit pass {detail ""}} {
  lappend ::results [list $name $figure $limit [expr {$pass ? "pass" : "FAIL"}] $detail]
}

proc box_um {box} {
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
}

# Writes the table of results, a detail line under each that has one, and
# the count, then stops the run if any failed.
proc write_results {file title widths what} {
  lassign $widths name_width figure_width limit_width
  set line_format "%-${name_width}s %-${figure_width}s %-${limit_width}s %s"
  set report [open $file w]
  set failed 0
  if {$title ne ""} {
    puts $report $title
  }
  puts $report [format $line_format check figure limit result]
  foreach line $::results {
    lassign $line name figure limit verdict detail
    puts $report [format $line_format $name $figure $limit $verdict]
    if {$detail ne ""} {
      puts $report "    $detail"
    }
    if {$verdict ne "pass"} {
      incr failed
    }
  }
  puts $report "[expr {[llength $::results] - $failed}] passed, $failed failed"
  close $report
  if {$failed > 0} {
    error "$failed $what failed (see $file)"
  }
}
