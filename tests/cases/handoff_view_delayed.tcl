# Writes copies of the top's timing views with every clock-to-output delay of
# one output port later by a number of ps, at every corner.
lassign $argv source target port delay

file mkdir $target
foreach corner {SS TT FF} {
  set channel [open $source/pfc_top_$corner.lib]
  set lines [split [read $channel] \n]
  close $channel

  set in_port 0
  set in_delay 0
  set changed 0
  set result {}
  foreach line $lines {
    if {[regexp {^    pin\("([^"]+)"\)} $line -> name]} {
      set in_port [expr {$name eq $port}]
    }
    if {$in_port && [regexp {^\s+cell_(rise|fall)\(} $line]} {
      set in_delay 1
    } elseif {$in_delay && [regexp {^\s+\}} $line]} {
      set in_delay 0
    } elseif {$in_delay} {
      set parts [split $line \"]
      for {set index 1} {$index < [llength $parts]} {incr index 2} {
        set values [lmap value [split [lindex $parts $index] ,] {format %.2f [expr {$value + $delay}]}]
        lset parts $index [join $values ,]
        incr changed
      }
      set line [join $parts \"]
    }
    lappend result $line
  }
  if {$changed == 0} {
    error "no clock-to-output delay of $port in $source/pfc_top_$corner.lib"
  }

  set channel [open $target/pfc_top_$corner.lib w]
  puts -nonewline $channel [join $result \n]
  close $channel
  puts "$corner: $changed rows of $port later by $delay ps"
}
