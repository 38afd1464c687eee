source [file dirname [file dirname [file normalize [info script]]]]/load.tcl

# Maps the gate patch in MECO_PATCH onto the base's free spares and rewires
# the existing pins that it names. No cell is added, removed or moved.
set out $::env(SPARES_DIR)/patch
file mkdir $out
read_db $::env(MECO_START)
set block [ord::get_db_block]

# PATCH
set gates {}
set rewires {}
set channel [open $::env(MECO_PATCH)]
foreach line [split [read $channel] \n] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set words [regexp -all -inline {\S+} $line]
  switch [lindex $words 0] {
    gate {
      set connections {}
      foreach word [lrange $words 3 end] {
        lassign [split $word =] pin signal
        dict set connections $pin $signal
      }
      lappend gates [list [lindex $words 1] [lindex $words 2] $connections]
    }
    rewire {
      lappend rewires [lrange $words 1 2]
    }
    default {
      error "patch line not understood: $line"
    }
  }
}
close $channel

# The netlist's names keep escaped brackets, which the patch leaves out.
proc escaped {name} {
  return [string map [list "\[" "\\\[" "\]" "\\\]"] $name]
}

proc find_pin {reference} {
  set at [string last / $reference]
  set name [string range $reference 0 [expr {$at - 1}]]
  set inst [$::block findInst [escaped $name]]
  if {$inst eq "NULL"} {
    set inst [$::block findInst $name]
  }
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  set pin [$inst findITerm [string range $reference [expr {$at + 1}] end]]
  if {$pin eq "NULL"} {
    error "no pin $reference"
  }
  return $pin
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# FREE SPARES
# A spare is free while every input is on its cluster's tie net and its
# output is open.
set free {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name] || [string match *_tie $name]} {
    continue
  }
  set open 1
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {[$pin isOutputSignal] && $net ne "NULL"} {
      set open 0
    } elseif {[$pin isInputSignal] && ($net eq "NULL" || ![string match spare_*_low [$net getName]])} {
      set open 0
    }
  }
  if {$open} {
    dict lappend free [[$inst getMaster] getName] $inst
  }
}

# NETS OF THE PATCH
# An existing signal keeps its net; a new one gets a net named after it.
set changed {}
proc signal_net {signal} {
  if {[string match pin:* $signal]} {
    set net [[find_pin [string range $signal 4 end]] getNet]
    if {$net eq "NULL"} {
      error "$signal is on no net"
    }
  } else {
    set net [$::block findNet counters_$signal]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $::block counters_$signal]
    }
  }
  dict set ::changed [$net getName] 1
  return $net
}

# Where a signal's existing pins and mapped gates stand, for placing the
# gates that touch it.
set places {}
proc note_place {signal point} {
  dict lappend ::places $signal $point
}
foreach gate $gates {
  dict for {pin signal} [lindex $gate 2] {
    if {[string match pin:* $signal]} {
      note_place $signal [centre [[find_pin [string range $signal 4 end]] getInst]]
    }
  }
}
foreach rewire $rewires {
  lassign $rewire reference signal
  note_place $signal [centre [[find_pin $reference] getInst]]
}

# MAPPING
# Gates are mapped in the patch's order onto the nearest free spare of their
# master, from the mean of the places of every signal they touch.
set report [open $out/gates.tsv w]
puts $report "gate\tmaster\tspare\tx_um\ty_um\tdistance_um"
foreach gate $gates {
  lassign $gate name master connections
  set points {}
  dict for {pin signal} $connections {
    if {[dict exists $places $signal]} {
      lappend points {*}[dict get $places $signal]
    }
  }
  if {[llength $points] == 0} {
    error "gate $name touches no placed signal"
  }
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  set x [expr {$x / [llength $points]}]
  set y [expr {$y / [llength $points]}]
  if {![dict exists $free $master] || [llength [dict get $free $master]] == 0} {
    error "no free spare $master for gate $name"
  }
  set best {}
  foreach inst [dict get $free $master] {
    lassign [centre $inst] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $inst]
    }
  }
  lassign $best distance spare
  dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $spare]

  $spare setDoNotTouch 0
  foreach pin [$spare getITerms] {
    if {[$pin isInputSignal]} {
      dict set changed [[$pin getNet] getName] 1
    }
  }
  dict for {pin_name signal} $connections {
    set pin [$spare findITerm $pin_name]
    if {$pin eq "NULL"} {
      error "$master has no pin $pin_name"
    }
    set net [signal_net $signal]
    if {[$pin getNet] ne "NULL"} {
      $pin disconnect
    }
    odb::dbITerm_connect $pin $net
  }
  foreach pin [$spare getITerms] {
    if {[$pin isInputSignal] && ![dict exists $connections [[$pin getMTerm] getName]]} {
      error "gate $name leaves input [[$pin getMTerm] getName] of $master on its tie"
    }
  }
  $spare setDoNotTouch 1
  note_place [dict get $connections Y] [centre $spare]
  lassign [centre $spare] spare_x spare_y
  puts $report [format "%s\t%s\t%s\t%.2f\t%.2f\t%.2f" $name $master [$spare getName] \
    [ord::dbu_to_microns $spare_x] [ord::dbu_to_microns $spare_y] [ord::dbu_to_microns $distance]]
}
close $report

# REWIRES
foreach rewire $rewires {
  lassign $rewire reference signal
  set pin [find_pin $reference]
  set old [$pin getNet]
  if {$old ne "NULL"} {
    dict set changed [$old getName] 1
    $pin disconnect
  }
  odb::dbITerm_connect $pin [signal_net $signal]
}

# OUTPUT
set channel [open $out/nets.txt w]
puts $channel [join [lsort [dict keys $changed]] \n]
close $channel
set channel [open $out/free.tsv w]
puts $channel "master\tfree"
dict for {master insts} $free {
  puts $channel "$master\t[llength $insts]"
}
close $channel
puts "patch: [llength $gates] gates on spares, [llength $rewires] pins rewired, [dict size $changed] nets changed"
write_def $out/$level.def
