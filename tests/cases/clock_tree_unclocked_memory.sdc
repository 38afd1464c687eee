source [file join [file dirname [info script]] ../../constraints/pfc_top/func.sdc]

# The leaf buffer of the stash's low memory is switched off, so no clock
# reaches that memory's clock pin.
set leaf [get_pins -of_objects [get_nets -of_objects [get_pins u_stash.u_mem.u_macro_low/clk]] -filter "direction == output"]
set_disable_timing [get_cells -of_objects $leaf]
