source [file dirname [file dirname [file normalize [info script]]]]/load.tcl

# Routes the nets listed in HELD_NETS on the layout HELD_DEF, with every
# other net's wiring held as special wiring, which the router neither moves
# nor rips up. Left free, it also moves neighbouring nets and clock trunks.
set out $::env(HELD_OUT)
file mkdir $out
read_def $::env(HELD_DEF)
set block [ord::get_db_block]

set targets {}
set channel [open $::env(HELD_NETS)]
foreach name [split [string trim [read $channel]] \n] {
  if {[$block findNet $name] eq "NULL"} {
    error "no net $name in $::env(HELD_DEF)"
  }
  dict set targets $name 1
}
close $channel

# HOLD
proc hold_wire {net wire} {
  set swire [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    set box [$shape getBox]
    if {[$shape isVia]} {
      # A via goes in by its origin, which lies off its box by the
      # definition's own offset.
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set extent [$via getBBox]
      odb::dbSBox_create $swire $via [expr {[$box xMin] - [$extent xMin]}] \
        [expr {[$box yMin] - [$extent yMin]}] NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
}

set held 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {[dict exists $targets [$net getName]]} {
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    continue
  }
  if {$wire ne "NULL"} {
    hold_wire $net $wire
    incr held
  }
}
puts "held: $held nets; routed: [dict size $targets] nets"

# ROUTE
lassign [split $signal_layers -] bottom top
set_routing_layers -signal $signal_layers
global_route -congestion_report_file $out/congestion.rpt
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $out/route_drc.rpt
write_def $out/routed.def
