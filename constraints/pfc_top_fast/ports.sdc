# THE 1.125 GHZ GRADE
# Release 1.0's port constraints, with the functional budgets of the
# lookup request, lookup response, insert and eviction ports at their share
# of the 888 ps cycle: 380, 420 and 515 ps of 941 ps, rounded up. The ring's,
# the test pins' and the scan ports' budgets do not follow the core clock.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# LOOKUP REQUEST
set lookup_request [get_ports {lkp_req_valid lkp_req_key* lkp_req_tag*}]
set_input_delay {*}$core -max 359 $lookup_request
set_input_delay {*}$core -min 0 $lookup_request
set_output_delay {*}$core -max 359 [get_ports lkp_req_ready]
set_output_delay {*}$core -min 0 [get_ports lkp_req_ready]

# LOOKUP RESPONSE
set lookup_response [get_ports {lkp_rsp_valid lkp_rsp_tag* lkp_rsp_hit lkp_rsp_stash lkp_rsp_part* lkp_rsp_action*}]
set_output_delay {*}$core -max 397 $lookup_response
set_output_delay {*}$core -min 0 $lookup_response
set_input_delay {*}$core -max 397 [get_ports lkp_rsp_ready]
set_input_delay {*}$core -min 0 [get_ports lkp_rsp_ready]

# INSERT
set insert [get_ports {ins_valid ins_key* ins_action*}]
set_input_delay {*}$core -max 486 $insert
set_input_delay {*}$core -min 0 $insert
set_output_delay {*}$core -max 486 [get_ports ins_ready]
set_output_delay {*}$core -min 0 [get_ports ins_ready]

# EVICTION
set eviction [get_ports {evict_valid evict_key* evict_action* evict_reason*}]
set_output_delay {*}$core -max 486 $eviction
set_output_delay {*}$core -min 0 $eviction
set_input_delay {*}$core -max 486 [get_ports evict_ready]
set_input_delay {*}$core -min 0 [get_ports evict_ready]

# REGISTER RING
set ring_inputs [get_ports {ring_in_valid ring_in_data* ring_out_ready}]
set ring_outputs [get_ports {ring_in_ready ring_out_valid ring_out_data*}]
set_input_delay {*}$ring -max 4000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 4000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# TEST PINS
set test_pins [get_ports {scan_en test_mode mbist_mode}]
set_input_delay {*}$core -max 250 $test_pins
set_input_delay {*}$core -min 0 $test_pins

# SCAN CHAINS
# Chains 0 to 24 shift on clk. The last chain holds the ring node's flops and
# shifts on ring_clk.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 25} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 250 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 250 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$ring -max 250 [get_ports {scan_in[25]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[25]}]
set_output_delay {*}$ring -max 250 [get_ports {scan_out[25]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[25]}]
