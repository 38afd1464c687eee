# CLOCK TREE
# The skew limit covers the tree's own skew and the reserve for routing.
proc build_clock_tree {buffers max_skew} {
  clock_tree_synthesis -buf_list $buffers -max_skew $max_skew
}

# REPAIR
# Percent of area that 1% of period is worth to the setup repair.
proc set_area_per_period {percent} {
  set_opt_config -area_per_period $percent
}

# Options of every hold repair. Where a product sets ::hold_missed_only, hold
# repair pads only the ends that miss the margin, not those that already
# meet it, which it otherwise pads further as it goes.
proc hold_repair_options {} {
  if {[info exists ::hold_missed_only] && $::hold_missed_only} {
    return {-hold_missed_only}
  }
  return {}
}

# Repairs on extracted parasitics: extract, repair, route the changed nets
# and extract again, in rounds, undoing a round that loses.
proc repair_routed_setup_and_hold {setup_margin hold_margin rules} {
  set hold_options [hold_repair_options]
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules] {*}[expr {[llength $hold_options] ? [list -hold_args $hold_options] : {}}]
}

proc repair_routed_setup {setup_margin rules} {
  repair_routed_timing -setup_margin $setup_margin -skip_hold \
    -extract_args [list -ext_model_file $rules]
}

# EXTRACTION
# The estimates that follow are fitted to these rules too.
proc use_extraction_rules {rules} {
  set_extraction_rules_file $rules
}

proc extract_for_timing {rules} {
  extract_parasitics -for_timing -ext_model_file $rules
}

# ROUTING CHECKS
proc report_route_violations {file} {
  detailed_route -check_only -output_drc $file
}

# Opens, dead ends and loops of the routed metal. Returns the fault count.
proc check_routed_wiring {} {
  return [check_wiring]
}

# WIRE SHAPES
# Runs body once for each wire box and via of a signal net's wire, with the
# shape in the caller's variable shape_name. The shape object is reused, so
# the body must read it before the next turn.
proc foreach_wire_shape {shape_name wire body} {
  upvar 1 $shape_name shape
  if {![info exists ::wire_shape_iterator]} {
    set ::wire_shape_iterator [odb::dbWireShapeItr]
    set ::wire_shape [odb::dbShape]
  }
  set shape $::wire_shape
  $::wire_shape_iterator begin $wire
  while {[$::wire_shape_iterator next $shape]} {
    set code [catch {uplevel 1 $body} result options]
    switch $code {
      0 - 4 {}
      3 {break}
      default {
        dict incr options -level
        return -options $options $result
      }
    }
  }
}
