source [file join [file dirname [info script]] ../../constraints/pfc_top/mbist.sdc]

# The stash key pipeline gets two cycles from stage 4 to stage 5, a
# multicycle path inside clk that the mbist mode must not hold.
set_multicycle_path 2 -setup -from [get_cells {u_stash.s4_key*}] -to [get_cells {u_stash.s5_key*}]
