# SPARE CLUSTERS
# Each cluster holds the menu below and one tie cell, whose net holds every
# spare input low. The kit has no two-input mux. Counts are per cluster.
set spare_menu {
  NAND2x1_ASAP7_75t_R   1
  NAND3x1_ASAP7_75t_R   1
  NAND4xp75_ASAP7_75t_R 3
  NOR2x1_ASAP7_75t_R    1
  NOR3x1_ASAP7_75t_R    1
  NOR4xp75_ASAP7_75t_R  4
  AND2x2_ASAP7_75t_R    2
  OR2x2_ASAP7_75t_R     1
  INVx1_ASAP7_75t_R     2
  BUFx2_ASAP7_75t_R     1
  BUFx4_ASAP7_75t_R     1
  AOI21x1_ASAP7_75t_R   1
  OAI21x1_ASAP7_75t_R   1
  AO22x1_ASAP7_75t_R    1
  AOI22x1_ASAP7_75t_R   1
  XOR2xp5_ASAP7_75t_R   1
  XNOR2xp5_ASAP7_75t_R  1
  DFFHQNx1_ASAP7_75t_R  1
}
set spare_tie_cell TIELOx1_ASAP7_75t_R
set spare_reach     20.0              ;# um, farthest a cell stands from its cluster's centre
set spare_crossings 1                 ;# M1 and M2 wires or vias of the release over a spare's site

# GRID
# Two rows along the band at a 40 um pitch, and two rows in each channel
# under it. Over the control units (the register file and the ring node in
# the first channel, the flush control and the insert engine in the band) a
# second grid, offset by half the pitch, doubles the density.
set spare_band_rows    {193.0 215.0}      ;# um
set spare_band_columns [lmap column {0 1 2 3 4 5 6 7 8} {expr {20.0 + 40.0 * $column}}]
set spare_dense_columns {80.0 120.0 160.0 200.0}
set spare_channels     {92.96 180.66 268.35}
set spare_channel_rows {145.0 167.0}
set spare_dense_channel_rows {134.0 156.0 178.0} ;# the first channel only
