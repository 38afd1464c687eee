set eco $::env(ECO_DIR)

# Instance names keep the escaped brackets of the released netlist.
proc escaped {name} {
  set plain [string map [list "\\\[" "\[" "\\\]" "\]"] $name]
  return [string map [list "\[" "\\\[" "\]" "\\\]"] $plain]
}

# Extraction as sign-off does it, with the kit's via resistances on the cut
# layers, which the technology LEF leaves out.
proc extract_as_signoff {} {
  set channel [open $::platform/setRC.tcl]
  foreach line [split [read $channel] \n] {
    if {[regexp {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer resistance]} {
      [[ord::get_db_tech] findLayer $layer] setResistance [expr {$resistance * 1000.0}]
    }
  }
  close $channel
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
}

# Instance masters and places, to tell which cells a step added or changed.
proc cell_snapshot {} {
  set cells {}
  foreach inst [$::block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $cells
}

# Removes the wires of every net on a cell that is new or changed since the
# snapshot, so that the router routes them again. Returns their names.
proc release_changed_nets {before {log ""}} {
  set nets {}
  set changes {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
      continue
    }
    lappend changes "$name [expr {[dict exists $before $name] ? [dict get $before $name] : "new"}] -> $now"

    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" || $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  if {$log ne ""} {
    set channel [open $log w]
    puts $channel [join $changes \n]
    close $channel
  }
  return [dict keys $nets]
}

# Locks every cell of the release for legalization and gives back the status
# each had.
proc legalize_new_cells {released} {
  foreach inst [$::block getInsts] {
    if {[dict exists $released [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$::block getInsts] {
    if {[dict exists $released [$inst getName]]} {
      $inst setPlacementStatus [dict get $released [$inst getName]]
    }
  }
}

proc routing {out} {
  lassign [split $::signal_layers -] bottom top
  detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $out/route_drc.rpt
}

# Cells of the release, with their placement status in its routed database.
proc read_released {} {
  set released {}
  set channel [open $::eco/transplant/released.tsv]
  while {[gets $channel line] >= 0} {
    lassign [split $line \t] name status
    dict set released $name $status
  }
  close $channel
  return $released
}
