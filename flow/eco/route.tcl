source [file dirname [file dirname [file normalize [info script]]]]/load.tcl
source $flow_dir/eco/common.tcl

read_db $eco/transplant/$level.odb
set block [ord::get_db_block]
set out $eco/route
file mkdir $out

# DETAILED ROUTE
# Only the nets that the transplant touched have lost their wires.
routing $out

# ANTENNAS
# Long new nets can break the antenna rule. Each repair round places diodes
# beside new and old cells alike, so the nets of every diode are routed again.
set released [read_released]
for {set round 0} {$round < 3} {incr round} {
  set violations [check_antennas -report_file $out/antenna_$round.rpt]
  if {![string is integer -strict $violations]} {
    error "the antenna check gave no count"
  }
  if {$violations == 0} {
    break
  }
  global_route -start_incremental
  set before [cell_snapshot]
  repair_antennas
  legalize_new_cells $released
  release_changed_nets $before
  global_route -end_incremental
  routing $out
}
connect_supplies
write_db $out/$level.odb
