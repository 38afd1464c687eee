source [file dirname [file dirname [file dirname [file normalize [info script]]]]]/floorplan.tcl

# PINS OF RELEASE 1.1
# The grade takes release 1.1's place in the chip, so every signal pin is
# put back on the layer, shape and location that release 1.1 has, over the
# placement that the pin placer chose for this netlist.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set channel [open $release_pins]
set moved 0
foreach line [split [read $channel] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lassign $line name layer_name left bottom right top x y orientation
  set bterm [$block findBTerm $name]
  set layer [$tech findLayer $layer_name]
  if {$bterm eq "NULL" || $layer eq "NULL" || $orientation ne "N"} {
    close $channel
    error "release pin $name: no such port, layer $layer_name or orientation $orientation"
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer [expr {$x + $left}] [expr {$y + $bottom}] [expr {$x + $right}] [expr {$y + $top}]
  $bpin setPlacementStatus PLACED
  incr moved
}
close $channel

set signal_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr signal_ports
  }
}
if {$moved != $signal_ports} {
  error "release pins give $moved of $signal_ports signal ports"
}
save_stage floorplan
