source [file join [file dirname [info script]] ../../constraints/pfc_part/mbist.sdc]

# A data-to-data check between two read data bits of way 1, a constraint
# that the exception check does not know and must refuse.
set_data_check -from [get_pins {g_way[1].u_mem.read_data[0]$_DFF_P_/D}] -to [get_pins {g_way[1].u_mem.read_data[1]$_DFF_P_/D}] -setup 10
