# Writes a broken copy of the top's abstract: the outline one site narrower,
# the notch open on V4, lkp_rsp_valid moved onto the notch's west edge,
# ins_valid on M7, the VDD straps on M8 and the first VSS strap 3 um off its
# bumps.
lassign $argv source target

set channel [open $source]
set lines [split [read $channel] \n]
close $channel

set pin ""
set skip 0
set shifted 0
set result {}
foreach line $lines {
  if {$skip > 0} {
    incr skip -1
    continue
  }
  if {[regexp {^  PIN (\S+)} $line -> name]} {
    set pin $name
  }
  if {[regexp {^  SIZE 273.888 BY (\S+) ;} $line -> height]} {
    set line "  SIZE 273.834 BY $height ;"
  }
  if {$line eq "    LAYER V4 ;"} {
    set skip 1
    continue
  }
  if {$pin eq "lkp_rsp_valid" && [regexp {^\s+RECT } $line]} {
    set line "        RECT  136.944 300.0 137.013 300.032 ;"
  }
  if {$pin eq "ins_valid" && [regexp {^\s+LAYER } $line]} {
    set line "      LAYER M7 ;"
  }
  if {$pin eq "VDD" && [string match "*LAYER M9*" $line]} {
    set line "      LAYER M8 ;"
  }
  if {$pin eq "VSS" && !$shifted && [regexp {^(\s+RECT\s+)(\S+) (\S+) (\S+) (\S+) ;} $line -> lead x1 y1 x2 y2]} {
    set line "$lead[expr {$x1 + 3.0}] $y1 [expr {$x2 + 3.0}] $y2 ;"
    set shifted 1
  }
  lappend result $line
}

set channel [open $target w]
puts -nonewline $channel [join $result \n]
close $channel
