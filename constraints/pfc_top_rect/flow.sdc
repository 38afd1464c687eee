set core_period 941
set ring_period 8000
source [file join [file dirname [info script]] ../pfc_top/clocks.sdc]
source [file join [file dirname [info script]] ../pfc_top/drivers.sdc]

# TEST PINS
# The flow repairs every mode at once, so scan_en, test_mode and mbist_mode
# stay free. A clock gate whose test enable is held high passes no edge in the
# timer, and its registers would go unrepaired.

source [file join [file dirname [info script]] ../pfc_part_fast/port_view.sdc]
begin_port_view
source [file join [file dirname [info script]] ../pfc_top/ports.sdc]

# SCAN ENABLE INTO THE RING NODE
# Left free here, scan_en reaches the scan flops of both clocks. Timed on clk
# alone, its paths into the ring node become a crossing with no common
# period. Each clock's flops take it from an input delay on their own clock,
# as the shift mode does with both clocks on one 10 ns period.
set_input_delay {*}$ring -max 250 [get_ports scan_en] -add_delay
set_input_delay {*}$ring -min 0 [get_ports scan_en] -add_delay
set_false_path -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks ring_clk]
set_false_path -from [get_clocks ring_clk] -through [get_ports scan_en] -to [get_clocks clk]
source [file join [file dirname [info script]] ../pfc_top/crossings.sdc]

# CROSSING HOLD
# Hold stays timed on the crossings here. Both clocks rise together at time
# zero, so the timer checks them on the same edge, which is the check that
# scan shift makes with both clocks from the tester.

# RESET PINS IN SCAN SHIFT
# Shift mode times rst_n and ring_rst_n as inputs of their own clocks, each
# against its own clock's reference register, while the synchronizers' first
# stages are clocked up to 40 ps later, so both pins need some hold delay.
# Held here, every repair from the tree on keeps that delay, which a later
# setup repair otherwise takes out again.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_input_delay -min 0 {*}$core [get_ports rst_n] -add_delay
  set_input_delay -min 0 {*}$ring [get_ports ring_rst_n] -add_delay
}

end_port_view
