set results {}
proc result {name figure limit pass {detail ""}} {
  lappend ::results [list $name $figure $limit [expr {$pass ? "pass" : "FAIL"}] $detail]
}

# A row that has nothing to measure on this level is listed with its reason
# and counted apart, so that it can neither pass nor fail the check.
proc not_applicable {name reason} {
  lappend ::results [list $name - - N/A $reason]
}

proc box_um {box} {
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
}

# Writes the table of results, a detail line under each that has one, and
# the count, then stops the run if any failed or none was measured.
proc write_results {file title widths what} {
  lassign $widths name_width figure_width limit_width
  set line_format "%-${name_width}s %-${figure_width}s %-${limit_width}s %s"
  set report [open $file w]
  set passed 0
  set failed 0
  set inapplicable 0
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
    switch $verdict {
      pass    {incr passed}
      N/A     {incr inapplicable}
      default {incr failed}
    }
  }
  set count "$passed passed, $failed failed"
  if {$inapplicable > 0} {
    append count ", $inapplicable not applicable"
  }
  puts $report $count
  close $report
  if {$failed > 0} {
    error "$failed $what failed (see $file)"
  }
  if {$passed == 0} {
    error "the $what measured nothing (see $file)"
  }
}
