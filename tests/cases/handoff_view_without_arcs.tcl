# Writes copies of the top's timing views in which one port keeps its pin but
# loses every timing arc, at every corner.
lassign $argv source target port

file mkdir $target
foreach corner {SS TT FF} {
  set channel [open $source/pfc_top_$corner.lib]
  set lines [split [read $channel] \n]
  close $channel

  set in_port 0
  set depth 0
  set removed 0
  set result {}
  foreach line $lines {
    if {[regexp {^    pin\("([^"]+)"\)} $line -> name]} {
      set in_port [expr {$name eq $port}]
    }
    if {$in_port && $depth == 0 && [regexp {^\s+timing\(\) \{} $line]} {
      set depth 1
      incr removed
      continue
    }
    if {$depth > 0} {
      incr depth [regexp -all {\{} $line]
      incr depth [expr {-[regexp -all {\}} $line]}]
      continue
    }
    lappend result $line
  }
  if {$removed == 0} {
    error "no timing arc of $port in $source/pfc_top_$corner.lib"
  }

  set channel [open $target/pfc_top_$corner.lib w]
  puts -nonewline $channel [join $result \n]
  close $channel
  puts "$corner: $removed timing groups of $port removed"
}
