# The timing views leave out the port drivers, because the model writer would
# count the clock driver into every arc of the block.
set core_period 941
source [file join [file dirname [info script]] clocks.sdc]
source [file join [file dirname [info script]] ports.sdc]
