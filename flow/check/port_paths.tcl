source [file dirname [file dirname [file normalize [info script]]]]/load.tcl
source $flow_dir/corners.tcl

set out $::env(PORT_PATHS_OUT)
set signoff_run $::env(SIGNOFF_RUN)
set signoff_timing $signoff_run/timing
set path_count 10
set gap_limit 5.0                         ;# ps
file mkdir $out

# SESSION AS THE FINISH STAGE
load_stage finish
read_fast_corner
set ::clock_tree_built 1
read_constraints $out/constraints.rpt
set_propagated_clock [all_clocks]
read_spef $build/final/$level.spef
if {[info exists corner_scenes]} {
  read_constraints $out/constraints_final.rpt
}

# SAME LAYOUT
# The sign-off run's report lists the SHA-256 of every input that it read,
# and one of them must be a DEF equal to this level's. Its own copy of the
# layout is no measure, since it may write the DEF again, as it does for the
# grade's top.
set signoff_report $signoff_run/report.json
if {![file exists $signoff_report]} {
  error "the sign-off run has no report ($signoff_report)"
}
set read_inputs {import json, sys
for path, digest in json.load(open(sys.argv[1]))["inputs"].items():
    print(path, digest)}
set inputs [exec python3 -c $read_inputs $signoff_report]
set layout_sum [lindex [exec sha256sum $build/final/$level.def] 0]
set same 0
foreach {path digest} $inputs {
  if {[file extension $path] eq ".def" && $digest eq $layout_sum} {
    set same 1
  }
}
if {!$same} {
  error "the sign-off run read another layout than $build/final/$level.def"
}

# SIGN-OFF SLACKS
# Each mode and corner of the sign-off run keeps one line per timing end with
# its worst slack and that path's startpoint. A register startpoint is named
# by its instance, since the two timers name different pins of it.
proc plain {name} {
  return [string map {\\ {}} $name]
}

proc start_key {name} {
  set name [plain $name]
  if {[string first / $name] >= 0} {
    return [file dirname $name]
  }
  return $name
}

set modes [lsort [glob -nocomplain -tails -type d -directory $signoff_timing *]]
if {[llength $modes] == 0} {
  error "no sign-off timing modes under $signoff_timing"
}
set signoff {}
set periods {}
set held {}
foreach mode $modes {
  foreach scene [list $corner $fast_corner] {
    set facts $signoff_timing/$mode/$scene/sta.tsv
    if {![file exists $facts]} {
      error "sign-off timing of mode $mode at $scene is missing ($facts)"
    }
    set ends 0
    set channel [open $facts]
    while {[gets $channel line] >= 0} {
      set fields [split $line \t]
      switch [lindex $fields 0] {
        slack {
          lassign $fields - side role port value end start
          if {$side ni {max min} || ![string is double -strict $value] || $end eq "" || $start eq ""} {
            close $channel
            error "unreadable slack line in $facts: $line"
          }
          dict set signoff $scene $side [plain $end] [start_key $start] $mode [expr {$value * 1000.0}]
          incr ends
        }
        clock {
          lassign $fields - name period
          dict set periods $mode $name [expr {$period * 1000.0}]
        }
        sdc {
          if {[lindex $fields 1] eq "set_case_analysis"} {
            foreach object [lrange $fields 3 end] {
              foreach word [split $object] {
                if {[string match ports:* $word]} {
                  dict set held $mode [plain [string range $word 6 end]] 1
                }
              }
            }
          }
        }
      }
    }
    close $channel
    if {$ends == 0} {
      error "no slack lines in $facts"
    }
  }
}

# MODES TO COMPARE
# Hold does not depend on the period, so every mode counts. Setup is
# compared only in the modes whose clocks have the flow's periods, which
# leaves out scan shift on its 10 ns tester clock.
set setup_modes {}
foreach mode $modes {
  set same 1
  foreach clock [all_clocks] {
    set name [get_full_name $clock]
    if {![dict exists $periods $mode $name]
        || abs([dict get $periods $mode $name] - [get_property $clock period]) > 0.5} {
      set same 0
    }
  }
  if {$same} {
    lappend setup_modes $mode
  }
}
if {[llength $setup_modes] == 0} {
  error "no sign-off mode has the flow's clock periods"
}
set compared [dict create max $setup_modes min $modes]

# PORTS THAT SIGN-OFF NEVER TIMES
# A port held by case analysis in every compared mode starts or ends no path
# in sign-off, so its paths are left out of the comparison.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
proc held_everywhere {port modes} {
  foreach mode $modes {
    if {![dict exists $::held $mode $port]} {
      return 0
    }
  }
  return 1
}

# WORST PORT PATHS
set report [open $out/port_paths.rpt w]
puts $report "port paths of $level, the finish stage's timing against the sign-off run $signoff_run"
puts $report [format "%-5s %-6s %9s %9s %-6s %6s  %s" corner check flow sign-off mode gap path]
set over 0
set missing 0
set listed 0
foreach scene [list $corner $fast_corner] {
  foreach {side check} {max setup min hold} {
    set modes_here [dict get $compared $side]
    set inputs {}
    foreach port [all_inputs] {
      set name [get_full_name $port]
      if {$name ni $clock_ports && ![held_everywhere $name $modes_here]} {
        lappend inputs $port
      }
    }
    set outputs {}
    foreach port [all_outputs] {
      if {![held_everywhere [get_full_name $port] $modes_here]} {
        lappend outputs $port
      }
    }
    set found {}
    foreach direction [list [list -from $inputs] [list -to $outputs]] {
      foreach end [find_timing_paths {*}$direction -path_delay $side -scenes $scene \
          -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack] {
        set start [start_key [get_full_name [get_property $end startpoint]]]
        set finish [plain [get_full_name [get_property $end endpoint]]]
        dict set found "$start $finish" [list [get_property $end slack] $start $finish]
      }
    }
    set worst [lrange [lsort -real -index 0 [dict values $found]] 0 [expr {$path_count - 1}]]
    if {[llength $worst] == 0} {
      error "the flow finds no port path at $scene for $check"
    }
    foreach path $worst {
      lassign $path slack start finish
      incr listed
      set best ""
      set best_mode ""
      foreach mode $modes_here {
        if {[dict exists $signoff $scene $side $finish $start $mode]} {
          set value [dict get $signoff $scene $side $finish $start $mode]
          if {$best eq "" || $value < $best} {
            set best $value
            set best_mode $mode
          }
        }
      }
      if {$best eq ""} {
        incr missing
        puts $report [format "%-5s %-6s %+9.1f %9s %-6s %6s  %s -> %s" $scene $check $slack none - - $start $finish]
        continue
      }
      set gap [expr {$slack - $best}]
      set mark ""
      if {abs($gap) > $gap_limit} {
        incr over
        set mark " *"
      }
      puts $report [format "%-5s %-6s %+9.1f %+9.1f %-6s %+6.1f  %s -> %s%s" $scene $check $slack $best \
        $best_mode $gap $start $finish $mark]
    }
  }
}
puts $report "$listed port paths, $over with a gap over $gap_limit ps, $missing without the same path in sign-off"
close $report

if {$over > 0 || $missing > 0} {
  error "$over port paths differ from sign-off by more than $gap_limit ps and $missing have no sign-off path\
    (see $out/port_paths.rpt)"
}
