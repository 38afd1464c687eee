# POWER
# At 888 ps the clock leaves and repair buffers in the logic rows dropped
# 0.56% on straps at a 5.4 um pitch, over the 0.5% share. The straps are
# packed to the top's 2.7 um pitch.
set core_straps {
  M5 {-width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3}
  M6 {-width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513}
}
