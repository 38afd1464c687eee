set core_period 10000
source [file join [file dirname [info script]] ../pfc_part/clocks.sdc]
source [file join [file dirname [info script]] ../pfc_part/drivers.sdc]

# SCAN SHIFT MODE
# Every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# Clock gates are held open so every flop shifts on each tester clock.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] ../pfc_part/ports.sdc]
