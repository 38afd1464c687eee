set core_period 888
set ring_period 8000
source [file join [file dirname [info script]] ../pfc_top/clocks.sdc]
source [file join [file dirname [info script]] ../pfc_top/drivers.sdc]

# FUNCTIONAL MODE
# Scan shift is off, so every scan flop takes its functional input.
set_case_analysis 0 [get_ports scan_en]
# Clock gates follow their functional enable.
set_case_analysis 0 [get_ports test_mode]
# The collar muxes pass the functional memory inputs.
set_case_analysis 0 [get_ports mbist_mode]

source [file join [file dirname [info script]] ports.sdc]
source [file join [file dirname [info script]] crossings.sdc]
source [file join [file dirname [info script]] ../pfc_top/crossing_hold.sdc]
