# RING CLOCK DELAY
# The ring tree drives some 65 registers and comes out about 185 ps shorter
# than the core tree at SS, so that in scan shift, where the tester gives
# both clocks one edge, every ring-to-core crossing needed as much hold
# delay. Delay cells, then buffers, at the root of the ring tree bring
# the mean arrival at the ring registers to within half a buffer of the core
# registers' at the slow corner.
proc mean_register_arrival {clock} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set master [[ord::get_db] findMaster [get_property [$pin instance] ref_name]]
    if {$master eq "NULL" || [$master isBlock]} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    set sum [expr {$sum + ($early + $late) / 2}]
    incr count
  }
  if {$count == 0} {
    error "no register of $clock has a clock arrival"
  }
  return [expr {$sum / $count}]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ring_port_net [[[ord::get_db_block] findBTerm ring_clk] getNet]
set ring_delay_report [open [stage_dir cts]/ring_delay.rpt w]
set cells 0
while {1} {
  set core_mean [mean_register_arrival clk]
  set ring_mean [mean_register_arrival ring_clk]
  puts $ring_delay_report [format "%2d cells: clk %.1f ps, ring_clk %.1f ps" $cells $core_mean $ring_mean]
  set gap [expr {$core_mean - $ring_mean}]
  if {$gap < [lindex $ring_delay_cells end] / 2} {
    break
  }
  if {$cells == $ring_delay_max} {
    close $ring_delay_report
    error "the ring tree is still [format %.0f $gap] ps short after $cells delay cells"
  }
  lassign $ring_delay_cells coarse_cell coarse_step fine_cell fine_step
  set cell [expr {$gap > 0.75 * $coarse_step ? $coarse_cell : $fine_cell}]
  insert_buffer -net [get_nets [$ring_port_net getName]] -buffer_cell $cell \
    -buffer_name ring_clock_delay -net_name ring_clock_delay
  estimate_parasitics -placement
  incr cells
}
close $ring_delay_report
