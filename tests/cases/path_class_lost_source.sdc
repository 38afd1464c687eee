set core_period 888
set ring_period 8000
# Copied out of its folder, so the clocks it sources are not beside it.
source [file join [file dirname [info script]] ../pfc_top/clocks.sdc]
