source [file dirname [file dirname [file normalize [info script]]]]/load.tcl

load_stage finish
set out $::env(HANDOFF_OUT)
file mkdir $out

# PARASITICS
# Where the top's sign-off run read the handed-off DEF, the view is written
# from that run's extraction of the corner, so that the chip times the same
# wires as sign-off. The flow's one extraction put the arcs up to 12 ps off.
read_spef $::env(HANDOFF_SPEF)
puts "views: $corner from $::env(HANDOFF_SPEF)"

# CONSTRAINTS
# The view's SDC is read as it stands. The flow's own reader would add the
# partitions' budgets on their pins, which serve the top's repair alone and
# would end paths inside the model.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# JOINED INPUTS
# Two input pins of a gate on one net are timed one arc at a time, as
# sign-off times them. Timed together, they made the grade's ready inputs
# read up to 7.9 ps pessimistic on hold.
source [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] tools joined_inputs.tcl]

# OUTPUT NETS READ INSIDE THE TOP
# The model writer times every input check with each output loaded to the top
# of its table (92 fF at a BUFx2), and the timer carries the slow slew of such
# a net into any input path that meets it in a gate (lkp_req_valid beside
# lkp_req_ready, 25 ps at SS). The slews on those nets inside the top are
# held at what the functional port loads give.
set drivers [file join [file dirname $::env(SDC_FILE)] drivers.sdc]
if {![file exists $drivers]} {
  set drivers constraints/$level/drivers.sdc
}
set channel [open $drivers]
set loads [lsearch -all -inline -regexp [split [read $channel] \n] {^set_load }]
close $channel
if {[llength $loads] == 0} {
  error "$drivers sets no port load"
}
foreach line $loads {
  eval $line
}

set held 0
foreach port [all_outputs] {
  foreach pin [get_pins -quiet -of_objects [get_property $port net] -filter "direction==input"] {
    foreach side {min max} {
      foreach edge {rise fall} {
        set_assigned_transition -$side -$edge [get_property $pin slew_${side}_$edge] $pin
      }
    }
    incr held
  }
}
puts "views: $corner, slews held at $held pins on output nets, loads from $drivers"

# TIMING VIEW
write_timing_model -library_name ${level}_$corner $out/${level}_$corner.lib

# ABSTRACT
# Every layer in use is closed over the whole box, as for the partition. A
# LEF macro is a rectangle and the kit's technology LEF has no OVERLAP layer,
# so the part of the box outside the die (the notch of an L) is also closed
# on every routing and cut layer, including those the block leaves empty.
if {$corner eq $abstract_corner} {
  set lef $out/$level.lef
  write_abstract_lef -bloat_occupied_layers $lef

  set box [[ord::get_db_block] getDieArea]
  set outline [[[ord::get_db_block] getDieAreaPolygon] getPoints]
  set missing {}
  foreach point [list [list [$box xMin] [$box yMin]] [list [$box xMin] [$box yMax]] \
    [list [$box xMax] [$box yMax]] [list [$box xMax] [$box yMin]]] {
    if {$point ni $outline} {
      lappend missing $point
    }
  }
  set inner {}
  foreach point $outline {
    lassign $point x y
    if {$x ni [list [$box xMin] [$box xMax]] && $y ni [list [$box yMin] [$box yMax]]} {
      lappend inner $point
    }
  }
  if {[llength $missing] > 0} {
    if {[llength $outline] != 6 || [llength $missing] != 1 || [llength $inner] != 1} {
      error "the die of $level is neither a rectangle nor an L: $outline"
    }
    lassign [lindex $missing 0] x1 y1
    lassign [lindex $inner 0] x2 y2
    set notch [lmap value [list [expr {min($x1, $x2)}] [expr {min($y1, $y2)}] \
      [expr {max($x1, $x2)}] [expr {max($y1, $y2)}]] {ord::dbu_to_microns $value}]

    set shapes {}
    foreach layer [[ord::get_db_tech] getLayers] {
      if {[$layer getType] in {ROUTING CUT}} {
        lappend shapes "    LAYER [$layer getName] ;" "     RECT  [join $notch { }] ;"
      }
    }
    set channel [open $lef]
    set lines [split [read $channel] \n]
    close $channel
    set at [lsearch -exact $lines "  OBS"]
    if {$at < 0} {
      set at [lsearch -exact $lines "END $level"]
      set lines [linsert $lines $at "  OBS" {*}$shapes "  END"]
    } else {
      set lines [linsert $lines [expr {$at + 1}] {*}$shapes]
    }
    set channel [open $lef w]
    puts -nonewline $channel [join $lines \n]
    close $channel
    puts [format "abstract: the notch (%s um) closed on %d routing and cut layers" $notch [expr {[llength $shapes] / 2}]]
  } else {
    puts "abstract: the die is a rectangle, with no notch to close"
  }
}
