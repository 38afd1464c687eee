source [file join [file dirname [info script]] ../../constraints/pfc_top/func.sdc]

# The root buffer of u_part3's tree is given 80 ps, which puts its registers
# far behind the top registers that feed it.
set root [get_cells -of_objects [get_pins -of_objects [get_nets u_part3/clk] -filter "direction == input"]]
set_assigned_delay -cell -from [get_pins -of_objects $root -filter "direction == input"] \
  -to [get_pins -of_objects $root -filter "direction == output"] 80
