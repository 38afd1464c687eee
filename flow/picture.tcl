set level    $::env(LEVEL)
set build    $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)
source [file dirname [file normalize [info script]]]/$level/settings.tcl
# A grade's settings, such as the threshold voltages that its repair used.
if {[info exists ::env(SETTINGS_OVERRIDE)] && $::env(SETTINGS_OVERRIDE) ne ""} {
  source $::env(SETTINGS_OVERRIDE)
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $cell_vts {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $platform/lef/$master.lef
}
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
