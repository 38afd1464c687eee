source [file dirname [file normalize [info script]]]/steps.tcl

# Under --no-guess a warning stops the run, so an SDC query that matches
# nothing fails here. The run also ends failed unless every register is
# clocked. Untimed endpoints are judged by read_constraints in the stage
# itself, because the tool's own check also counts endpoints that only a
# set_max_delay times, such as the reset synchronizers' first stages.
check_run {clocked}
source $::env(STAGE_SCRIPT)
