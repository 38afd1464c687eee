set core_period 941
set ring_period 8000
source [file join [file dirname [info script]] clocks.sdc]
source [file join [file dirname [info script]] drivers.sdc]

# TEST PINS
# The flow repairs every mode at once, so scan_en, test_mode and mbist_mode
# stay free. A clock gate whose test enable is held high passes no edge in the
# timer, and its registers would go unrepaired.

source [file join [file dirname [info script]] ports.sdc]
source [file join [file dirname [info script]] crossings.sdc]

# CROSSING HOLD
# Hold stays timed on the crossings here. Both clocks rise together at time
# zero, so the timer checks them on the same edge, which is the check that
# scan shift makes with both clocks from the tester.
