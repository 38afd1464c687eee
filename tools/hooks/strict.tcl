# Under --no-guess a warning stops the run, so an SDC query that matches
# nothing fails here. The run also ends failed unless every register is
# clocked and every endpoint timed.
check_run {clocked timed}
source $::env(STAGE_SCRIPT)
