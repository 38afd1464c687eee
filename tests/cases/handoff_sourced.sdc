# A mode SDC as written by hand, which sources the sign-off helper by its
# path on this machine.
source /opt/signoff/sdc.tcl
create_clock -name clk -period 941 [get_ports clk]
set_input_delay -clock clk -max 600 [get_ports op_lkp_valid]
