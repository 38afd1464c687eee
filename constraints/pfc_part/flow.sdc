# Placement, clock tree and repair see every mode at once. The test pins stay
# free, because a clock gate whose test enable is held high passes no edge in
# the timer and its registers would go unrepaired.
set core_period 941
source [file join [file dirname [info script]] clocks.sdc]
source [file join [file dirname [info script]] drivers.sdc]
source [file join [file dirname [info script]] ports.sdc]
