source [file dirname [file dirname [file normalize [info script]]]]/load.tcl

load_stage finish
set out $::env(HANDOFF_OUT)
file mkdir $out

# PORTS
# Signal ports of the routed block, buses gathered from their bits.
set ranges [dict create]
set directions [dict create]
set table [open $out/${level}_ports.tsv w]
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  puts $table "$name\t[string tolower [$bterm getIoType]]"
  set bit ""
  regexp {^(.*)\[(\d+)\]$} $name -> name bit
  dict set directions $name [string tolower [$bterm getIoType]]
  if {$bit ne ""} {
    dict lappend ranges $name $bit
  } elseif {![dict exists $ranges $name]} {
    dict set ranges $name {}
  }
}
close $table

# WRAPPER
# The block stands as one cell with every port brought out under its own name.
set channel [open $out/${level}_wrapper.v w]
puts $channel "module ${level}_wrapper ("
puts $channel "  [join [dict keys $ranges] ",\n  "]"
puts $channel ");"
dict for {name bits} $ranges {
  set width ""
  if {[llength $bits] > 0} {
    set width "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "
  }
  puts $channel "  [dict get $directions $name] $width$name;"
}
puts $channel ""
puts $channel "  $level u_$level ("
puts $channel "    [join [lmap name [dict keys $ranges] {string cat . $name ( $name )}] ",\n    "]"
puts $channel "  );"
puts $channel "endmodule"
close $channel
puts "wrapper: [dict size $ranges] ports of $level"
