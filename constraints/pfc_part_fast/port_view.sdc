# PORT DELAYS AT ONE CORNER
# Sign-off times each corner in a session of its own and counts every port
# delay from the clock arrival at the register nearest that corner's mean
# arrival: an input from that register's launch arrival, an output from the
# same arrival, late for setup and early for hold, with no credit for the
# tree that it shares with the launching register. The layout tool's timer
# takes an output's reference pin as a capture clock instead, and read the
# outputs 15 to 25 ps worse. From the tree on, the flow reads these
# constraints once for each corner's mode, with that corner in port_scene.
# Between begin_port_view and end_port_view each delay with a reference pin
# is then set from that corner's own reference register: an input against
# its clock pin, an output as a plain number on the clock edge.

proc begin_port_view {} {
  if {![info exists ::clock_tree_built] || !$::clock_tree_built || ![info exists ::port_scene]} {
    return
  }
  set ::port_references {}
  rename ::set_input_delay ::port_view_input_delay
  rename ::set_output_delay ::port_view_output_delay
  proc ::set_input_delay {args} { port_delay input $args }
  proc ::set_output_delay {args} { port_delay output $args }
}

proc end_port_view {} {
  if {[info commands ::port_view_input_delay] eq ""} {
    return
  }
  rename ::set_input_delay {}
  rename ::set_output_delay {}
  rename ::port_view_input_delay ::set_input_delay
  rename ::port_view_output_delay ::set_output_delay
}

# The register clock pin nearest the mean of the clock's rising arrivals at
# port_scene, midway between early and late, with its early and late
# arrival. Memories, blocks and clock gates are no sinks of the tree.
proc corner_reference {clock} {
  if {[dict exists $::port_references $clock]} {
    return [dict get $::port_references $clock]
  }
  set head "($clock ^) r "
  set arrivals {}
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set cell [$pin instance]
    set master [[ord::get_db] findMaster [get_property $cell ref_name]]
    if {$master ne "NULL" && [$master isBlock]} {
      continue
    }
    if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} {
      continue
    }
    with_output_to_variable text [list report_arrival -scene $::port_scene -digits 6 $pin]
    set at [string first $head $text]
    if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
      lappend arrivals [list [get_full_name $pin] $pin $early $late]
    }
  }
  if {[llength $arrivals] == 0} {
    error "no register of $clock has a clock arrival at $::port_scene"
  }
  set sum 0.0
  foreach entry $arrivals {
    set sum [expr {$sum + ([lindex $entry 2] + [lindex $entry 3]) / 2}]
  }
  set mean [expr {$sum / [llength $arrivals]}]
  set best ""
  foreach entry [lsort -index 0 $arrivals] {
    lassign $entry name pin early late
    set off [expr {abs(($early + $late) / 2 - $mean)}]
    if {$best eq "" || $off < $best_off} {
      set best [list $pin $early $late]
      set best_off $off
    }
  }
  dict set ::port_references $clock $best
  return $best
}

proc port_delay {direction words} {
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} {
    return [port_view_${direction}_delay {*}$words]
  }
  set clock [lindex $words [expr {[lsearch -exact $words -clock] + 1}]]
  lassign [corner_reference [get_full_name [get_clocks $clock]]] pin early late
  if {$direction eq "input"} {
    return [port_view_input_delay {*}[lreplace $words [expr {$at + 1}] [expr {$at + 1}] $pin]]
  }

  # The output's delay less the reference arrival, late for setup and early
  # for hold.
  set words [lreplace $words $at [expr {$at + 1}]]
  if {"-max" in $words && "-min" ni $words} {
    set arrival $late
  } elseif {"-min" in $words && "-max" ni $words} {
    set arrival $early
  } else {
    error "an output delay with a reference pin needs -max or -min here: $words"
  }
  for {set index 0} {$index < [llength $words]} {incr index} {
    set word [lindex $words $index]
    if {$word in {-clock -reference_pin}} {
      incr index
    } elseif {[string is double -strict $word]} {
      return [port_view_output_delay {*}[lreplace $words $index $index [expr {$word - $arrival}]]]
    }
  }
  error "no delay in the output delay $words"
}
