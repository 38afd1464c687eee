# TIMING REPAIR
# Release 1.0 signed off with at least 17 ps of setup slack and 9 ps of hold
# slack, so these margins leave its own paths alone and aim the repair at the
# paths that the patch made.
set eco_setup_margin 5                    ;# ps
set eco_hold_margin  5                    ;# ps

# Each repair session loads one corner alone, as sign-off times it.
if {[info exists ::env(ECO_CORNER)] && $::env(ECO_CORNER) ne ""} {
  set corner $::env(ECO_CORNER)
}
