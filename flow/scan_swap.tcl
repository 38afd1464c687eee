source [file dirname [file normalize [info script]]]/load.tcl
source $flow_dir/scan.tcl

load_stage pdn
set block [ord::get_db_block]
set db [ord::get_db]

# SCAN ENABLE NET
set enable_port [$block findBTerm $scan_enable]
if {$enable_port eq "NULL"} {
  error "the design has no $scan_enable port"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block $scan_enable]
  $enable_port connect $enable_net
}

# SWAP
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set twin [scan_twin [[$inst getMaster] getName]]
  if {$twin eq ""} {
    continue
  }
  if {[scan_excluded [$inst getName]]} {
    lappend kept [$inst getName]
    continue
  }
  # The twin has two pins more, so it replaces the flop under the same name
  # rather than by a master swap.
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster $twin] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $enable_net
  incr swapped
}

connect_supplies
save_stage scan_swap

set report [open [stage_dir scan_swap]/swap.rpt w]
puts $report "scan flops   $swapped"
puts $report "plain flops  [llength $kept]"
foreach name $kept {
  puts $report "  $name"
}
close $report
