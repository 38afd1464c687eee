source flow/load.tcl

load_stage place_detail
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

# Way 1 turned to R0, so its pins face the core edge.
set way [find {g_way\[1\].u_mem.u_macro}]
$way setPlacementStatus PLACED
$way setOrient R0

# Way 2 moved 13 um west, which leaves a 13 um gap to the core edge and puts
# logic cells into its halo.
set way [find {g_way\[2\].u_mem.u_macro}]
$way setPlacementStatus PLACED
lassign [$way getLocation] x y
$way setLocation [expr {$x - [ord::microns_to_dbu 13.0]}] $y

# A pin moved to the west edge, and another given a shape on M7.
set pin [lindex [[$block findBTerm {op_flush}] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer 0 [ord::microns_to_dbu 80] 48 [expr {[ord::microns_to_dbu 80] + 48}]
set pin [lindex [[$block findBTerm {res_busy}] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
odb::dbBox_create $pin [$tech findLayer M7] [$box xMin] [$box yMin] [$box xMax] [$box yMax]

# Chains 0 and 1 joined into one chain, and one flop clocked from rst_n.
set first_of_second {}
foreach iterm [[[$block findBTerm {scan_in[1]}] getNet] getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    set first_of_second $iterm
  }
}
set last_of_first [[lindex [[[$block findBTerm {scan_out[0]}] getNet] getITerms] 0] getInst]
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

# Half of the RVT logic cells swapped to SLVT, and spare cells that lift the
# utilization by four points.
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
set count 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] getType] eq "CORE" && [string match *_R $name] && $count % 2 == 0} {
    set slvt [$db findMaster [string range $name 0 end-1]SL]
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

file mkdir $build/broken
write_db $build/broken/$level.odb
