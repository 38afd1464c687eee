# PARTITION BUDGETS
# The partition was closed against one SDC, in which every input arrives at
# most 600 ps (rst_n 500 ps) and at least 20 ps after the mean clock arrival
# at its registers, and every output is captured 600 ps before the next one.
# Once the tree is built, that mean lies the partition's own tree latency
# after its clk pin. Each input pin of every instance gets an output delay,
# and each output pin an input delay, counted from that pin, so that the top's
# repair keeps the budgets, which the partition's timing model alone does not
# ask for. Where each corner is a mode of its own, a product can take that
# corner's latency for both checks, as sign-off does; otherwise the earliest
# arrival takes the fast corner's latency in every mode.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set period [get_property [get_clocks clk] period]
  set late_latency [dict get $::block_tree_latency $::corner]
  set early_latency [dict get $::block_tree_latency $::fast_corner]
  if {[info exists ::block_latency_by_scene] && $::block_latency_by_scene && [info exists ::port_scene]} {
    set late_latency [dict get $::block_tree_latency $::port_scene]
    set early_latency $late_latency
  }
  foreach inst [get_cells -filter "ref_name == [lindex $::block_masters 0]" *] {
    set name [get_full_name $inst]
    set clock_pin [get_pins $name/clk]
    foreach {patterns latest} $::block_input_budgets {
      set pins [get_pins [lmap pattern $patterns {string cat $name/ $pattern}]]
      set_output_delay -max [expr {$period - $latest - $late_latency - 28}] -clock clk \
        -reference_pin $clock_pin $pins -add_delay
      set_output_delay -min [expr {8 - $::block_input_earliest - $early_latency}] -clock clk \
        -reference_pin $clock_pin $pins -add_delay
    }
    foreach {patterns captured} $::block_output_budgets {
      set pins [get_pins [lmap pattern $patterns {string cat $name/ $pattern}]]
      set_input_delay -max [expr {$late_latency + $period - 28 - $captured}] -clock clk \
        -reference_pin $clock_pin $pins -add_delay
      set_input_delay -min [expr {$early_latency + 8}] -clock clk -reference_pin $clock_pin $pins -add_delay
    }
  }
}
