set core_period 10000
set ring_period 10000
source [file join [file dirname [info script]] ../pfc_top/clocks.sdc]
source [file join [file dirname [info script]] ../pfc_top/drivers.sdc]

# SCAN SHIFT MODE
# The tester's clock does not change with the grade, so shift mode reads
# release 1.0's port constraints.
# Every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# Clock gates are held open so every flop shifts on each tester clock.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] ../pfc_top/ports.sdc]

# RESET PINS
# The tester drives both clocks in phase and the resets with them, so the
# resets are ordinary timed inputs here and the mode has no exceptions.
set_input_delay {*}$core -max 250 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_input_delay {*}$ring -max 250 [get_ports ring_rst_n]
set_input_delay {*}$ring -min 0 [get_ports ring_rst_n]
