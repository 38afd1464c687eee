set core_period 888
source [file join [file dirname [info script]] ../pfc_part/clocks.sdc]
source [file join [file dirname [info script]] ../pfc_part/drivers.sdc]

# FUNCTIONAL MODE
# Scan shift is off, so every scan flop takes its functional input.
set_case_analysis 0 [get_ports scan_en]
# Clock gates follow their functional enable.
set_case_analysis 0 [get_ports test_mode]
# The collar muxes pass the functional memory inputs.
set_case_analysis 0 [get_ports mbist_mode]

source [file join [file dirname [info script]] ../pfc_part/ports.sdc]
