source [file dirname [file dirname [file normalize [info script]]]]/load.tcl
source $flow_dir/spares/settings.tcl

set out $::env(SPARES_DIR)/add
file mkdir $out
read_db $::env(SPARES_START)
set block [ord::get_db_block]
set db [ord::get_db]

# CLUSTER CENTRES
set centres {}
foreach y $spare_band_rows {
  foreach x [concat $spare_band_columns $spare_dense_columns] {
    lappend centres $x $y
  }
}
foreach x $spare_channels {
  foreach y $spare_channel_rows {
    lappend centres $x $y
  }
}
foreach y $spare_dense_channel_rows {
  lappend centres [lindex $spare_channels 0] $y
}

# FILL OUT
remove_fillers
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# FREE SITES
# A spare goes where no cell stands and few wires of the release cross its
# row on M1 and M2, since the router reaches a pin from those layers alone
# and may move no held wire. A cell weighs 100 on a site and each crossing
# wire or via 1. Sites are keyed by the row's y and the column counted from
# the die's origin.
set rows {}
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  lappend rows [list $y [expr {$x / $site_width}] [$row getSiteCount] [$row getOrient]]
}
proc mark_box {xl yl xh yh {weight 100}} {
  global taken site_width row_height
  set first [expr {$xl / $site_width}]
  set last [expr {($xh - 1) / $site_width}]
  for {set y [expr {$yl - $yl % $row_height}]} {$y < $yh} {incr y $row_height} {
    for {set column $first} {$column <= $last} {incr column} {
      if {[info exists taken($y,$column)]} {
        incr taken($y,$column) $weight
      } else {
        set taken($y,$column) $weight
      }
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  mark_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
set layers {}
foreach name {M1 M2} {
  dict set layers [[$db getTech] findLayer $name] 1
}
set shape [odb::dbShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL" || ![dict exists $layers [$via getBottomLayer]]} {
        continue
      }
    } elseif {![dict exists $layers [$shape getTechLayer]]} {
      continue
    }
    set box [$shape getBox]
    mark_box [$box xMin] [$box yMin] [$box xMax] [$box yMax] 1
  }
}

# Finds the free run nearest to x y that fits width sites with one free
# site on each side and at most the given crossings on each, and takes it.
proc take_run {x y width crossings} {
  global taken rows site_width spare_reach
  set best {}
  set reach [ord::microns_to_dbu $spare_reach]
  foreach row $rows {
    lassign $row row_y first count orient
    set dy [expr {abs($row_y - $y)}]
    if {$dy > $reach} {
      continue
    }
    set centre [expr {$x / $site_width}]
    set span [expr {$reach / $site_width}]
    set low [expr {max($first + 1, $centre - $span)}]
    set high [expr {min($first + $count - $width - 1, $centre + $span)}]
    for {set site $low} {$site < $high} {incr site} {
      set cost [expr {abs($site * $site_width - $x) + $dy}]
      if {$best ne "" && $cost >= [lindex $best 0]} {
        continue
      }
      set free 1
      for {set offset -1} {$offset <= $width} {incr offset} {
        set key $row_y,[expr {$site + $offset}]
        if {[info exists taken($key)] && $taken($key) > $crossings} {
          set free 0
          break
        }
      }
      if {$free} {
        set best [list $cost [expr {$site * $site_width}] $row_y $orient $site]
      }
    }
  }
  if {$best eq ""} {
    return {}
  }
  lassign $best cost place_x place_y orient site
  for {set offset 0} {$offset < $width} {incr offset} {
    set taken($place_y,[expr {$site + $offset}]) 100
  }
  return [list $place_x $place_y $orient]
}

# A cell with shapes of its own on M2 would touch any wire of the release
# that crosses it there, so it takes a site that no such wire crosses.
proc own_crossings {master} {
  set layers {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
  }
  foreach box [$master getObstructions] {
    lappend layers [[$box getTechLayer] getName]
  }
  return [expr {"M2" in $layers ? 0 : $::spare_crossings}]
}

# SPARES
# Every input of a cluster's spares, clock pins included, goes to the
# cluster's tie net, and every output stays open.
set spares {}
set cluster 0
foreach {x y} $centres {
  set tag [format c%02d $cluster]
  set centre [list [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]]
  set tie_net [odb::dbNet_create $block spare_${tag}_low]
  set cells [list [list $spare_tie_cell spare_${tag}_tie]]
  foreach {master count} $spare_menu {
    set kind [lindex [split $master _] 0]
    for {set index 0} {$index < $count} {incr index} {
      lappend cells [list $master spare_${tag}_${kind}_$index]
    }
  }
  foreach cell $cells {
    lassign $cell master name
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    set width [expr {[[$inst getMaster] getWidth] / $site_width}]
    set place [take_run {*}$centre $width [own_crossings [$inst getMaster]]]
    if {$place eq ""} {
      error "no free run for $name within $spare_reach um of its cluster's centre"
    }
    lassign $place place_x place_y orient
    $inst setOrient $orient
    $inst setLocation $place_x $place_y
    $inst setPlacementStatus PLACED
    foreach mterm [[$inst getMaster] getMTerms] {
      set pin [$inst findITerm [$mterm getName]]
      if {$master eq $spare_tie_cell} {
        if {[$mterm getIoType] eq "OUTPUT"} {
          odb::dbITerm_connect $pin $tie_net
        }
      } elseif {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
        odb::dbITerm_connect $pin $tie_net
      }
    }
    $inst setDoNotTouch 1
    lappend spares $inst
  }
  incr cluster
}
puts "spares: [expr {[llength $spares] - $cluster}] spare cells and $cluster tie cells in $cluster clusters"
check_placement -verbose -report_file_name $out/placement.rpt

# FILL
filler_placement $filler_cells
connect_supplies

# OUTPUT
# The tie nets are the only nets without wires. The router takes them in a
# session of its own with every other wire held.
set channel [open $out/nets.txt w]
for {set index 0} {$index < $cluster} {incr index} {
  puts $channel [format spare_c%02d_low $index]
}
close $channel
set channel [open $out/spares.tsv w]
puts $channel "cell\tmaster\tx_um\ty_um"
foreach inst $spares {
  lassign [$inst getLocation] x y
  puts $channel [format "%s\t%s\t%.3f\t%.3f" [$inst getName] [[$inst getMaster] getName] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
close $channel
write_def $out/$level.def
