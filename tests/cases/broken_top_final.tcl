source flow/load.tcl

load_stage finish
set block [ord::get_db_block]
set db [ord::get_db]
set tech [ord::get_db_tech]

proc find {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

proc um {value} {
  return [ord::microns_to_dbu $value]
}

proc layer {name} {
  return [$::tech findLayer $name]
}

proc move_pin {port left bottom right top} {
  set pin [lindex [[$::block findBTerm $port] getBPins] 0]
  set box [lindex [$pin getBoxes] 0]
  set layer [$box getTechLayer]
  odb::dbBox_destroy $box
  odb::dbBox_create $pin $layer [um $left] [um $bottom] [um $right] [um $top]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "[$net getName] has no driver"
}

proc first_flop_behind {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return [$iterm getInst]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return [first_flop_behind [[[$iterm getInst] findITerm Y] getNet]]
    }
  }
  error "no flop behind [$net getName]"
}

proc first_flop {port} {
  return [first_flop_behind [[$::block findBTerm $port] getNet]]
}

lassign [lmap value [list [[$block getDieArea] xMax] [[$block getDieArea] yMax]] {ord::dbu_to_microns $value}] \
  die_width die_height
set half_width [expr {$die_width / 2}]
set half_height [expr {$die_height / 2}]
set notched [expr {[llength $notch] > 0}]   ;# the L-shaped top, not the derivative

# u_part2 moved 2.16 um east, which widens its channel from u_part1 to
# 13.23 um and brings it into the halo of the cells beside u_part3.
set part [find u_part2]
$part setPlacementStatus PLACED
lassign [$part getLocation] x y
$part setLocation [expr {$x + [um 2.16]}] $y

# u_part1 turned to MX and a stash memory to MY, each in its own box.
set part [find u_part1]
$part setPlacementStatus PLACED
$part setLocationOrient MX
set memory [find u_stash.u_mem.u_macro_low]
$memory setPlacementStatus PLACED
$memory setLocationOrient MY

# One pin of every group off its stretch, and a request pin given a second
# shape on M8. On the L-shaped top a ring pin goes onto the notch edge and a
# response pin to the west edge of the spine. The derivative's clock group
# holds no ring clock, and each partition has a scan group, so these lose a
# pin of their own.
if {$notched} {
  move_pin {ring_in_data[0]} [expr {$half_width - 0.048}] 300.0 $half_width 300.048
}
move_pin lkp_rsp_valid 0.0 190.0 0.048 190.048
move_pin {lkp_req_key[0]} 120.0 0.0 120.048 0.048
move_pin ring_clk 50.0 [expr {$die_height - 0.048}] 50.048 $die_height
move_pin scan_en 0.0 200.0 0.048 200.048
move_pin ins_valid 180.0 0.0 180.048 0.048
move_pin evict_valid [expr {$die_width - 0.048}] 150.0 $die_width 150.048
if {!$notched} {
  move_pin rst_n 190.0 [expr {$die_height - 0.048}] 190.048 $die_height
  move_pin {scan_in[0]} 60.0 [expr {$die_height - 0.048}] 60.048 $die_height
  move_pin {scan_out[4]} 0.0 100.0 0.048 100.048
  move_pin {scan_in[8]} 170.0 [expr {$die_height - 0.048}] 170.048 $die_height
  move_pin {scan_out[12]} 340.0 0.0 340.048 0.048
}
set pin [lindex [[$block findBTerm {lkp_req_tag[0]}] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
odb::dbBox_create $pin [layer M8] [$box xMin] [$box yMin] [$box xMax] [$box yMax]

# A port that no pin group names, on the west edge beside u_part0.
set net [odb::dbNet_create $block spare_port]
set port [odb::dbBTerm_create $net spare_port]
$port setIoType INPUT
set pin [odb::dbBPin_create $port]
set spare_y [expr {$notched ? 250.0 : 100.0}]
odb::dbBox_create $pin [layer M4] 0 [um $spare_y] [um 0.048] [um [expr {$spare_y + 0.048}]]
$pin setPlacementStatus PLACED

# A buffer moved into the notch, a signal wire across the notch on M4 with a
# via up to M5, and another on M8 near the west edge, reached from M7.
set encoder [odb::dbWireEncoder]
if {$notched} {
  foreach inst [$block getInsts] {
    if {[string match BUFx2_* [[$inst getMaster] getName]]} {
      $inst setLocation [um 200.0] [um 300.0]
      break
    }
  }
  set wire [odb::dbWire_create [odb::dbNet_create $block notch_wire]]
  $encoder begin $wire
  $encoder newPath [layer M4] ROUTED
  $encoder addPoint [um 180.0] [um 300.0]
  $encoder addPoint [um 220.0] [um 300.0]
  $encoder addTechVia [$tech findVia VIA45]
  $encoder end
}
set wire [odb::dbWire_create [odb::dbNet_create $block high_wire]]
$encoder begin $wire
$encoder newPath [layer M7] ROUTED
$encoder addPoint [um 40.0] [um 100.0]
$encoder addTechVia [$tech findVia VIA78]
$encoder addPoint [um 40.0] [um 120.0]
$encoder end

# A VDD strap on M9 over the notch, and a special wire of a signal net on M9.
if {$notched} {
  set swire [odb::dbSWire_create [$block findNet VDD] ROUTED]
  odb::dbSBox_create $swire [layer M9] [um 150.0] [um 250.0] [um 250.0] [um 251.6] STRIPE
}
set swire [odb::dbSWire_create [$block findNet high_wire] ROUTED]
odb::dbSBox_create $swire [layer M9] [um 20.0] [um 80.0] [um 60.0] [um 81.6] STRIPE

# Half of the logic cells swapped to SLVT.
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
set count 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] getType] eq "CORE" && [regexp {^(.*_)(R|L)$} $name -> stem] && $count % 2 == 0} {
    set slvt [$db findMaster ${stem}SL]
    if {$slvt ne "NULL"} {
      $inst swapMaster $slvt
    }
  }
  incr count
}

# The first flop of top chain 16 spliced into chain 5 between u_part1 and
# scan_out[5].
set flop [first_flop {scan_in[16]}]
set partition_out [[[find u_part1] findITerm {scan_out[1]}] getNet]
set output_driver [driver_of [[$block findBTerm {scan_out[5]}] getNet]]
[$output_driver findITerm A] connect [[$flop findITerm QN] getNet]
[$flop findITerm SI] connect $partition_out

# u_part2's second scan input fed from the first flop of top chain 18, so
# that chain 18 enters the partition and chain 9 no longer does.
set flop [first_flop {scan_in[18]}]
[[find u_part2] findITerm {scan_in[1]}] connect [[$flop findITerm QN] getNet]

# A flop of the ring chain clocked from a leaf of the core clock.
set ring_flop [first_flop {scan_in[25]}]
set core_flop [first_flop {scan_in[17]}]
[$ring_flop findITerm CLK] connect [[$core_flop findITerm CLK] getNet]

# u_part3 cut from the scan enable tree.
[[find u_part3] findITerm scan_en] disconnect

file mkdir $build/broken
write_db $build/broken/$level.odb
