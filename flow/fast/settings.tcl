# THE 1.125 GHZ GRADE
# Read after each level's own settings in every layout session of the grade.
# What the grade changes in a level stands in flow/fast/LEVEL.tcl.

# TIMING FROM THE CLOCK TREE ON
# Each corner is timed as a mode of its own, which reads the constraints
# once the parasitics are in place, so that the port delays count from the
# register that sign-off takes at that corner.
set corner_modes 1

set grade_settings [file join [file dirname [file normalize [info script]]] $level.tcl]
if {[file exists $grade_settings]} {
  source $grade_settings
}
