# Writes a copy of the top's abstract with lkp_req_valid one M4 track
# (48 nm) further north on the west edge.
lassign $argv source target

set channel [open $source]
set lines [split [read $channel] \n]
close $channel

set pin ""
set moved 0
set result {}
foreach line $lines {
  if {[regexp {^  PIN (\S+)$} $line -> name]} {
    set pin $name
  }
  if {$pin eq "lkp_req_valid" && [regexp {^(\s+RECT\s+)(\S+) (\S+) (\S+) (\S+) ;$} $line -> lead x1 y1 x2 y2]} {
    set line [format "%s%s %.3f %s %.3f ;" $lead $x1 [expr {$y1 + 0.048}] $x2 [expr {$y2 + 0.048}]]
    incr moved
  }
  lappend result $line
}
if {$moved != 1} {
  error "lkp_req_valid has $moved shapes in $source, not one"
}

file mkdir [file dirname $target]
set channel [open $target w]
puts -nonewline $channel [join $result \n]
close $channel
