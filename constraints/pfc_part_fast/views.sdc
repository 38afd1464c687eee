set core_period 888
source [file join [file dirname [info script]] ../pfc_part/clocks.sdc]

# PORT DRIVERS
# Left out, because the model writer counts the clock port's driver into every
# arc of the block and the top would then read hold too optimistically.

source [file join [file dirname [info script]] ../pfc_part/ports.sdc]
