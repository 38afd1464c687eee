source [file dirname [file dirname [file dirname [file normalize [info script]]]]]/scan_swap.tcl

# PORT REGISTER REGIONS
# The scan swap recreates every flop, so the regions are made after it.
set block [ord::get_db_block]
set report [open [stage_dir scan_swap]/regions.rpt w]
foreach {name box patterns} $port_register_regions {
  lassign [lmap value $box {ord::microns_to_dbu $value}] left bottom right top
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $left $bottom $right $top
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  if {$members == 0} {
    close $report
    error "region $name takes no instance"
  }
  puts $report "$name $box $members instances"
}
close $report
save_stage scan_swap
