set core_period 888
source [file join [file dirname [info script]] ../pfc_part/clocks.sdc]
source [file join [file dirname [info script]] ../pfc_part/drivers.sdc]

# TEST PINS
# The flow repairs every mode at once, so scan_en, test_mode and mbist_mode
# stay free. A clock gate whose test enable is held high passes no edge in the
# timer, and its registers would go unrepaired.

source [file join [file dirname [info script]] port_view.sdc]
begin_port_view
source [file join [file dirname [info script]] ../pfc_part/ports.sdc]
end_port_view
