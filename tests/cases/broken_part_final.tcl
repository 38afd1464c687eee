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

# Way 1 turned to R0 in its own box, and way 2 moved 13 um west, which
# leaves a 13 um gap to the core edge and puts cells into its halo.
set way [find {g_way\[1\].u_mem.u_macro}]
$way setPlacementStatus PLACED
$way setLocationOrient R0
set way [find {g_way\[2\].u_mem.u_macro}]
$way setPlacementStatus PLACED
lassign [$way getLocation] x y
$way setLocation [expr {$x - [um 13.0]}] $y

# A pin moved to the west edge, and another given a second shape on M7.
set pin [lindex [[$block findBTerm op_flush] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer 0 [um 80.0] 48 [expr {[um 80.0] + 48}]
set pin [lindex [[$block findBTerm res_busy] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
odb::dbBox_create $pin [$tech findLayer M7] [$box xMin] [$box yMin] [$box xMax] [$box yMax]

# A signal wire that climbs from M6 to M7, and a VDD strap on M7.
set encoder [odb::dbWireEncoder]
set wire [odb::dbWire_create [odb::dbNet_create $block high_wire]]
$encoder begin $wire
$encoder newPath [$tech findLayer M6] ROUTED
$encoder addPoint [um 30.0] [um 60.0]
$encoder addPoint [um 40.0] [um 60.0]
$encoder addTechVia [$tech findVia VIA67]
$encoder addPoint [um 40.0] [um 70.0]
$encoder end
set swire [odb::dbSWire_create [$block findNet VDD] ROUTED]
odb::dbSBox_create $swire [$tech findLayer M7] [um 20.0] [um 100.0] [um 50.0] [um 100.544] STRIPE

# Chains 0 and 1 joined into one chain, and one flop clocked from rst_n.
# Hold repair may have put buffers in front of the first flop.
proc first_scan_input {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return [first_scan_input [[[$iterm getInst] findITerm Y] getNet]]
    }
  }
  error "no scan input behind [$net getName]"
}
set first_of_second [first_scan_input [[$block findBTerm {scan_in[1]}] getNet]]
set last_of_first ""
foreach iterm [[[$block findBTerm {scan_out[0]}] getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    set last_of_first [$iterm getInst]
  }
}
$first_of_second connect [[$last_of_first findITerm A] getNet]
[[$first_of_second getInst] findITerm CLK] connect [[$block findBTerm rst_n] getNet]

# Forty scan enables on one buffer net.
set enable_buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_R] enable_spare]
set enable_net [odb::dbNet_create $block enable_spare_net]
[$enable_buffer findITerm Y] connect $enable_net
[$enable_buffer findITerm A] connect [[$block findBTerm scan_en] getNet]
set moved 0
foreach inst [$block getInsts] {
  if {$moved < 40 && [string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm SE] connect $enable_net
    incr moved
  }
}

# Half of the logic cells swapped to SLVT, 800 spare buffers that lift the
# utilization by four points, and 20,000 more fillers that must not count.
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
set spare [$db findMaster BUFx16f_ASAP7_75t_R]
for {set index 0} {$index < 800} {incr index} {
  odb::dbInst_create $block $spare spare_$index
}
set filler [$db findMaster FILLER_ASAP7_75t_R]
for {set index 0} {$index < 20000} {incr index} {
  odb::dbInst_create $block $filler extra_filler_$index
}

file mkdir $build/broken
write_db $build/broken/$level.odb
