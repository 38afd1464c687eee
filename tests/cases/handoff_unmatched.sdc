create_clock -name clk -period 941 [get_ports clk]

# The lookup valid input is op_lkp_valid, so this names nothing.
set_input_delay -clock clk -max 600 [get_ports op_lookup_valid]
