# THE 1.125 GHZ GRADE
# Read after each level's own settings in every layout session of the grade.
# What the grade changes in a level stands in flow/fast/LEVEL.tcl.
set grade_settings [file join [file dirname [file normalize [info script]]] $level.tcl]
if {[file exists $grade_settings]} {
  source $grade_settings
}
