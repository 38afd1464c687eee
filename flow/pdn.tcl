source [file dirname [file normalize [info script]]]/load.tcl

load_stage floorplan

connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails follow the rows, straps run above them, and the straps on the supply
# pin layer become the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
foreach layer $rail_layers {
  add_pdn_stripe -grid core -layer $layer -width $rail_width -followpins
}
foreach {layer options} $core_straps {
  add_pdn_stripe -grid core -layer $layer {*}$options
}
foreach connect $core_connects {
  add_pdn_connect -grid core -layers [lrange $connect 0 1] {*}[lrange $connect 2 end]
}

# MACRO GRID
# The memories carry their rails on M4. Straps across them reach the core
# straps above, and stay a micron clear of the pin edge. The grid takes no
# halo, so that the core straps run up to each memory and the rails cut short
# by its row halo still get vias.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters
foreach {layer options} $macro_straps {
  add_pdn_stripe -grid macros -layer $layer {*}$options
}
foreach connect $macro_connects {
  add_pdn_connect -grid macros -layers [lrange $connect 0 1] {*}[lrange $connect 2 end]
}

# HARDENED BLOCKS
# A block brings its own grid and supply pins, so the straps above it only
# drop vias onto them.
if {[llength $block_masters] > 0} {
  define_pdn_grid -name blocks -voltage_domains CORE -macro -cells $block_masters
  foreach connect $block_connects {
    add_pdn_connect -grid blocks -layers [lrange $connect 0 1] {*}[lrange $connect 2 end]
  }
}

pdngen

# CHECKS
check_power_grid -net VDD -floorplanning -error_file [stage_dir pdn]/VDD.rpt
check_power_grid -net VSS -floorplanning -error_file [stage_dir pdn]/VSS.rpt

save_stage pdn
