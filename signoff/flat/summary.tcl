package require json

lassign $argv flat_dir signoff_dir top_run part_run
if {$top_run eq ""} {
  set top_run pfc_top
}
if {$part_run eq ""} {
  set part_run pfc_part
}
set levels {pfc_part pfc_top}
set runs [dict create pfc_part $part_run pfc_top $top_run]
set modes {func mbist shift}
set corners {SS FF}

# Each level's own sign-off figures, in ns, where its whole run has left them.
set level_figures [dict create]
foreach level $levels {
  set file $signoff_dir/[dict get $runs $level]/report.json
  if {[file exists $file]} {
    set channel [open $file]
    dict set level_figures $level [dict get [json::json2dict [read $channel]] figures]
    close $channel
  }
}

proc level_slack {level check mode corner} {
  set key ${check}_slack_${mode}_${corner}_ns
  if {![dict exists $::level_figures $level $key]} {
    return "-"
  }
  return [format %.1f [expr {1000.0 * [dict get $::level_figures $level $key]}]]
}

# Each session wrote its worst and total slack, in ps.
set failures {}
puts [format "%-6s %-6s %-6s %9s %11s %10s %10s" mode corner check "flat wns" "flat tns" pfc_part pfc_top]
foreach mode $modes {
  foreach corner $corners {
    set file $flat_dir/${mode}_$corner.txt
    if {![file exists $file]} {
      lappend failures "$mode $corner was not timed"
      continue
    }
    set channel [open $file]
    foreach line [split [string trim [read $channel]] \n] {
      lassign $line row_mode row_corner check worst total
      puts [format "%-6s %-6s %-6s %9.1f %11.1f %10s %10s" $mode $corner $check $worst $total \
        [level_slack pfc_part $check $mode $corner] [level_slack pfc_top $check $mode $corner]]
      if {$worst < 0} {
        lappend failures "$check in $mode at $corner misses by [format %.1f [expr {-$worst}]] ps"
      }
    }
    close $channel
  }
}

if {[llength $failures] > 0} {
  puts "flat timing FAIL: [join $failures {, }]"
  exit 1
}
puts "flat timing PASS"
