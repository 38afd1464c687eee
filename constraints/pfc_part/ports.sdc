source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# OPERATION, CONFIGURATION AND MARCH INPUTS
set top_launched [get_ports {op_* cfg_* bist_valid bist_write bist_addr* bist_value bist_checker bist_clear}]
set_input_delay {*}$core -max 600 $top_launched
set_input_delay {*}$core -min 20 $top_launched

# RESULT AND FAIL OUTPUTS
set top_captured [get_ports {res_* bist_fail*}]
set_output_delay {*}$core -max 600 $top_captured
set_output_delay {*}$core -min 0 $top_captured

# RESET
set_input_delay {*}$core -max 500 [get_ports rst_n]
set_input_delay {*}$core -min 20 [get_ports rst_n]

# TEST PINS
set test_inputs [get_ports {scan_en test_mode mbist_mode scan_in*}]
set_input_delay {*}$core -max 600 $test_inputs
set_input_delay {*}$core -min 20 $test_inputs
set_output_delay {*}$core -max 600 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
