# TIMING REPAIR
# The detailed-route stage already closes setup at SS in both corners' view.
# A second setup repair at SS alone resized 121 cells on the routed top and
# took 17 ps of hold at FF from a ring-to-core crossing, which that session
# does not see.
set eco_setup_margin 0
