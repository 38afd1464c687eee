read_db $::env(SPARES_DB)
set block [ord::get_db_block]
set db [ord::get_db]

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

# The spares are dont_touch, which stops every edit below, so the flag is
# cleared first and set again at the end.
set spares [lmap inst [$block getInsts] {expr {[string match spare_* [$inst getName]] ? $inst : [continue]}}]
foreach inst $spares {
  $inst setDoNotTouch 0
}

# One input of a free NAND2 moved onto the next cluster's tie net.
set pin [[find spare_c05_NAND2x1_0] findITerm A]
$pin disconnect
$pin connect [$block findNet spare_c06_low]

# One XOR2 deleted and one inverter swapped to SLVT.
set deleted [find spare_c10_XOR2x1_0]
set spares [lsearch -all -inline -not -exact $spares $deleted]
odb::dbInst_destroy $deleted
read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
[find spare_c20_INVx1_1] swapMaster [$db findMaster INVx1_ASAP7_75t_SL]

# A buffer spliced in front of the scan input of the first scan flop of the
# top.
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set flop $inst
    break
  }
}
set scan_in [$flop findITerm SI]
set chain_net [$scan_in getNet]
set buffer [find spare_c03_BUFx2_0]
[$buffer findITerm A] disconnect
[$buffer findITerm A] connect $chain_net
set spliced [odb::dbNet_create $block spare_spliced]
[$buffer findITerm Y] connect $spliced
$scan_in disconnect
$scan_in connect $spliced

# A NAND2 whose output drives a net while its inputs stay tied, and every
# spare flop given a net on its QN, so that no flop is free.
[[find spare_c07_NAND2x1_1] findITerm Y] connect [odb::dbNet_create $block spare_driven]
for {set cluster 0} {$cluster < 35} {incr cluster} {
  set tag [format c%02d $cluster]
  [[find spare_${tag}_DFFHQNx1_0] findITerm QN] connect [odb::dbNet_create $block spare_${tag}_flop_out]
}

# The two clusters at the west edge of the band moved 100 um east.
foreach inst [$block getInsts] {
  if {[string match spare_c00_* [$inst getName]] || [string match spare_c14_* [$inst getName]]} {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + [um 100.0]}] $y
  }
}

# Every spare dont_touch again but one buffer.
foreach inst $spares {
  $inst setDoNotTouch [expr {[$inst getName] ne "spare_c30_BUFx4_0"}]
}

file mkdir [file dirname $::env(BROKEN_DB)]
write_db $::env(BROKEN_DB)
