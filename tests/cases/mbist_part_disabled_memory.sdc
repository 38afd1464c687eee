source [file join [file dirname [info script]] ../../constraints/pfc_part/mbist.sdc]

# Every arc of way 0's memory is switched off, which hides its read and
# write timing in the partition.
set_disable_timing [get_cells {g_way[0].u_mem.u_macro}]
