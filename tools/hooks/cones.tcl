# The layout tool's timer answers the fan-in and fan-out queries as get_fanin
# and get_fanout, with the options of all_fanin and all_fanout, so the checks
# that walk cones reach them under the timer's usual names.
if {[info commands all_fanin] eq ""} {
  interp alias {} all_fanin {} get_fanin
  interp alias {} all_fanout {} get_fanout
}
source $::env(STAGE_SCRIPT)
