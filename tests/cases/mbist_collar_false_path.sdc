source [file join [file dirname [info script]] ../../constraints/pfc_top/mbist.sdc]

# A false path from the ring clock through the collar's address outputs into
# one way memory of u_part1. Its clocks are not clk to clk, so only the
# collar and memory rule can catch it.
set_false_path -from [get_clocks ring_clk] -through [get_pins {u_part1/g_way[2].u_mem.u_macro/addr_in[*]}]
