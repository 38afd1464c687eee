source [file dirname [file normalize [info script]]]/steps.tcl
source $::env(STAGE_SCRIPT)
