source [file dirname [file normalize [info script]]]/load.tcl

load_stage floorplan

connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 along the rows, straps on M5 and M6. The M6 straps are
# the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 {*}$strap_m5
add_pdn_stripe -grid core -layer M6 {*}$strap_m6
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# MACRO GRID
# The memories carry their rails on M4. Straps on M5 across them reach the
# core's M6 straps, and stay a micron clear of the pin edge.
lassign $macro_halo halo_x halo_y
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters \
  -halo [list $halo_x $halo_y $halo_x $halo_y]
add_pdn_stripe -grid macros -layer M5 {*}$macro_strap_m5
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# CHECKS
check_power_grid -net VDD -floorplanning -error_file [stage_dir pdn]/VDD.rpt
check_power_grid -net VSS -floorplanning -error_file [stage_dir pdn]/VSS.rpt

save_stage pdn
