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
