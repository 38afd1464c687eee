# The layout session's own settings and views, without any stage. The
# viewer links no netlist, which its set_dont_use needs, and draws no timing,
# so that command is left out here.
rename set_dont_use {}
proc set_dont_use {args} {}
source [file dirname [file normalize [info script]]]/load.tcl

set def_file $build/place/$level.def
if {[info exists ::env(DEF_FILE)]} {
  set def_file $::env(DEF_FILE)
}
read_def $def_file

# The offscreen view writes no image unless it is fitted and given the area.
gui::fit
set area [ord::get_die_area]
set image [file normalize $::env(IMAGE)]

# LAYOUT
# Placed, only the cells are drawn. Routed, the top's own layers M2 to M7
# are drawn too, without the supply straps, which would cover the rest.
if {[info exists ::env(ROUTED)]} {
  gui::set_display_controls "Layers/*" visible false
  foreach layer {M2 M3 M4 M5 M6 M7} {
    gui::set_display_controls "Layers/$layer" visible true
  }
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
} else {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
}
save_image -area $area -resolution 0.25 $image

# ESTIMATED CONGESTION
if {![info exists ::env(CONGESTION)]} {
  exit
}
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
save_image -area $area -resolution 0.25 [file normalize $::env(CONGESTION)]
