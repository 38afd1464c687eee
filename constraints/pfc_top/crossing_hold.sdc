# CROSSING HOLD
# Hold between asynchronous clocks has no fixed edge to check against, and the
# synchronizers absorb a capture one cycle late.
set_false_path -hold -from $ring_request -to $core_request
# Same as the request side.
set_false_path -hold -from $core_response -to $ring_response
# The reset pins carry no clock of their own.
set_false_path -hold -from $reset_pins -to $reset_first_stages
