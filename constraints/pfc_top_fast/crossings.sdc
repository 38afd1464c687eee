# THE 1.125 GHZ GRADE
# Release 1.0's crossing bounds, each one core period of the grade.

# RING TO CORE
# The request toggle enters clk through a four-stage synchronizer and
# qualifies the held write flag, address and data. The clocks are
# asynchronous, so these paths are bounded in wire and logic delay alone. One
# core period leaves three of the four core cycles between the toggle's first
# stage and the capture of the fields.
set ring_request [get_cells {u_ctrl.u_ring_node.request_toggle* u_ctrl.u_ring_node.header[7]* u_ctrl.u_ring_node.address[* u_ctrl.u_ring_node.data[*}]
set core_request [get_cells {u_ctrl.u_ring_handshake.u_request_sync.first_stage* u_ctrl.u_ring_handshake.access_write* u_ctrl.u_ring_handshake.access_address[* u_ctrl.u_ring_handshake.access_data[*}]
set_max_delay 888 -ignore_clock_latency -from $ring_request -to $core_request

# CORE TO RING
# The acknowledge toggle enters ring_clk through a four-stage synchronizer and
# qualifies the held error flag and read data. The same bound leaves nearly
# four ring cycles of margin here.
set core_response [get_cells {u_ctrl.u_ring_handshake.acknowledge_toggle* u_ctrl.u_ring_handshake.response_error* u_ctrl.u_ring_handshake.response_data[*}]
set ring_response [get_cells {u_ctrl.u_ring_node.u_acknowledge_sync.first_stage* u_ctrl.u_ring_node.header[5]* u_ctrl.u_ring_node.data[*}]
set_max_delay 888 -ignore_clock_latency -from $core_response -to $ring_response

# RESET PINS
# Both reset pins are asynchronous and enter a three-flop synchronizer in each
# clock domain. The bound of one core period keeps the two domains' captures
# of one reset edge close, well inside the margin of the four-stage handshake.
set reset_pins [get_ports {rst_n ring_rst_n}]
set reset_first_stages [get_cells {u_ctrl.u_core_reset_sync.first_stage* u_ctrl.u_core_ring_reset_sync.first_stage* u_ctrl.u_ring_reset_sync.first_stage* u_ctrl.u_ring_core_reset_sync.first_stage*}]
set_max_delay 888 -ignore_clock_latency -from $reset_pins -to $reset_first_stages
