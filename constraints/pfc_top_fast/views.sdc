set core_period 888
set ring_period 8000
source [file join [file dirname [info script]] ../pfc_top/clocks.sdc]

# PORT DRIVERS
# Left out, because the model writer counts the clock port's driver into every
# arc of the block and the chip would then read hold too optimistically.

# TEST PINS
# Left free, as in the flow, so that one view serves every mode.

source [file join [file dirname [info script]] ports.sdc]

# SCAN ENABLE INTO THE RING NODE
# As in the flow, each clock's scan flops take scan_en from an input delay on
# their own clock, and the two clocks never meet through it.
set_input_delay {*}$ring -max 250 [get_ports scan_en] -add_delay
set_input_delay {*}$ring -min 0 [get_ports scan_en] -add_delay
set_false_path -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks ring_clk]
set_false_path -from [get_clocks ring_clk] -through [get_ports scan_en] -to [get_clocks clk]
source [file join [file dirname [info script]] crossings.sdc]
