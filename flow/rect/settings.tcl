# THE RECTANGULAR DERIVATIVE
# Read after the top's own settings in every layout session of the
# derivative. It places release 1.1's partition as built, so only the top
# reads it.

# TIMING FROM THE CLOCK TREE ON
# Each corner is timed as a mode of its own, which reads the constraints
# once the parasitics are in place, so that the port delays count from the
# register that sign-off takes at that corner.
set corner_modes 1

# JOINED INPUTS
# A gate's input pins on one net are timed one arc at a time, as sign-off
# times them, so that input hold through such gates is not padded for a
# difference that sign-off does not see.
source [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] tools joined_inputs.tcl]

set level_settings [file join [file dirname [file normalize [info script]]] $level.tcl]
if {[file exists $level_settings]} {
  source $level_settings
}
