# LIBRARIES
# The evict_ready input enables the 519 output registers of the eviction
# queue, 150 um up the channel from its pin, and missed by 2 ps with RVT and
# LVT alone. SLVT is loaded, so that repair can take it on such paths, and
# the layout check holds its share under a quarter of the cells.
set cell_vts {R L SL}

# TIMING REPAIR
# The detailed-route stage already closes setup at SS in both corners' view.
# A second setup repair at SS alone resized 121 cells on the routed top and
# took 17 ps of hold at FF from a ring-to-core crossing, which that session
# does not see.
set eco_setup_margin 0

# PORT REGISTERS
# The insert ports enter at the mouth of the channel between u_part1 and
# u_part2, and their capture registers sit in the strip below the partitions
# there, so that a port path does not run the length of the channel.
set port_register_regions {
  insert_ingress {78.0 2.16 108.0 10.8} {u_insert_ingress.head_key* u_insert_ingress.head_action*}
}

# PINS
# Release 1.1's signal pins, listed by make grade-pins from its routed top.
set release_pins flow/fast/pfc_top.pins

# FINISH
set filler_cells {
  FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
}
set physical_cells [concat TAPCELL_ASAP7_75t_R $filler_cells]
