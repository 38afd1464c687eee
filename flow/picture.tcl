# The layout session's own settings and views, without any stage. The
# viewer links no netlist, which its set_dont_use needs, and draws no timing,
# so that command is left out here.
rename set_dont_use {}
proc set_dont_use {args} {}
source [file dirname [file normalize [info script]]]/load.tcl

read_def $build/place/$level.def

# The offscreen view writes no image unless it is fitted and given the area.
gui::fit
set area [ord::get_die_area]

# LAYOUT
save_image -area $area -resolution 0.1 [file normalize $build/place/$level.png]

# ESTIMATED CONGESTION
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible false
gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
save_image -area $area -resolution 0.1 [file normalize $build/place/${level}_congestion.png]
