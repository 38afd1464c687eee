source [file join [file dirname [file dirname [file normalize [info script]]]] rect settings.tcl]

# PARTITION VIEWS
# The tops of the spare-cell base and the counter change stand in build/base
# and build/meco, one folder above where the derivative's settings look for
# the partition's views.
set block_views [file dirname $build]/pfc_part/views

# SPARE FLOPS
# Their clocks are tied low, so the constraint check of every session that
# reads these settings lets their clock pins off by name.
source [file join [file dirname [file dirname [file normalize [info script]]]] spares constraints.tcl]
