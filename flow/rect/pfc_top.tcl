# PARTITION
# Release 1.1's routed partition, whose views stay in its own build.
set block_views [file dirname [file dirname $build]]/pfc_part/views

# FLOORPLAN
# The chip gives the slot, so the die is set here and the plan checks that
# the partitions, channels and band fit it.
set plan_override  [file join [file dirname [file normalize [info script]]] pfc_top plan.tcl]
set die_size       {362.880 228.960}
set band_min       40.0                   ;# um, the tallest memory with its halos and the buses under it
set notch          {}
set partitions {
  u_part0 row R0
  u_part1 row R0
  u_part2 row R0
  u_part3 row R0
}

# MACROS
# The stash stands mid-band on the lookup path, against the top of the band,
# which leaves the band's lower half to the partition buses. The eviction
# queue stands on the band's lower edge right above the VDD bump at 275, 175
# um, with its output stage between it and its pins. Against the top of the
# band, 40 um from that bump, it had dropped 2.8% of VDD, and the stash on
# the lower edge had left too few tracks over the mouth of the first
# channel. Both face their pins west, where each memory's read data flops
# stand, and the gap between the two memories of a pair holds the second
# one's flops.
set core_macro_places {
  u_stash.u_mem.u_macro_low        {176.0 203.04} R0
  u_stash.u_mem.u_macro_high       {202.0 203.04} R0
  u_evict_queue.u_mem.u_macro_low  {264.0 185.76} R0
  u_evict_queue.u_mem.u_macro_high {281.0 185.76} R0
}

# PINS
# Requests enter the band from the west and responses leave it to the east.
# The insert and eviction ports lie on the north edge over the units that
# take them, and each partition's four scan chains leave through the north
# edge right above it. Each bit pattern is braced, so that its escaped
# brackets survive as a glob. The core clock and reset enter at the middle of the
# north edge, so the root of the core tree is central. The ring, its clock
# and reset and the remaining test pins use the west margin beside u_part0.
set north_stretches {
  insert   {88.0 154.0}
  clocks   {174.0 184.0}
  eviction {262.0 330.0}
}
set scan_stretch_offset 58.0              ;# um from a partition's west edge
set scan_stretch_width  16.0
set pin_inset          0.2               ;# um, a pin's width kept inside each end of a stretch
set pin_groups {
  scan_part0      north scan0       {{scan_in\[[0-3]\]} {scan_out\[[0-3]\]}}
  scan_part1      north scan1       {{scan_in\[[4-7]\]} {scan_out\[[4-7]\]}}
  scan_part2      north scan2       {{scan_in\[[89]\]} {scan_out\[[89]\]} {scan_in\[1[01]\]} {scan_out\[1[01]\]}}
  scan_part3      north scan3       {{scan_in\[1[2-5]\]} {scan_out\[1[2-5]\]}}
  lookup_request  west  band_west   {lkp_req_*}
  lookup_response east  band_east   {lkp_rsp_*}
  insert          north insert      {ins_*}
  eviction        north eviction    {evict_*}
  clocks          north clocks      {clk rst_n}
  ring            west  margin_west {ring_in_* ring_out_* ring_clk ring_rst_n}
  test            west  margin_west {scan_en test_mode mbist_mode scan_in* scan_out*}
}

# CLOCK TREE
# The ring tree is delayed at its root to the core tree's insertion, by
# delay cells of 60 to 70 ps at SS and then buffers of about 24 ps. The
# steps set the coarse cell's threshold, not the delay. After
# the tree, the input ports' nets to their buffers are held.
set clock_tree_hooks [lmap name {ring_delay port_nets} {
  file join [file dirname [file normalize [info script]]] pfc_top $name.tcl
}]
set ring_delay_cells {HB4xp67_ASAP7_75t_R 120.0 BUFx4_ASAP7_75t_R 20.0}
set ring_delay_max   12

# PARTITION BUDGETS
# The partition's registers sit 197 ps (SS) and 107 ps (FF) behind its clk
# pin in this top, measured flat on the first routed trial, against 230 and
# 125 ps in the partition alone, where an ideal source drives the pin. Each
# corner's mode takes its own latency for setup and hold. With the fast
# corner's latency in the slow mode, hold at SS into the insert engine and
# the merge had asked for some 2,800 delay cells.
set block_tree_latency     {SS 197 FF 107}
set block_latency_by_scene 1

# BAND STRAPS
# The bumps' top row falls off the die, so the band is fed from the VDD row
# at y = 175 um, and the M8 mesh had no VDD strap between 181 and 219 um.
# Two VDD straps across the band, between the VSS straps of the row at
# y = 200 um, shorten the M7 path to the memories and the band's logic.
lappend core_straps M8 [list -width $mesh_width -pitch 25.0 -offset [expr {187.5 - $core_margin}] \
  -number_of_straps 2 -nets VDD]

# TIMING REPAIR
# Hold repair pads only the ends that miss its margin. Left to pad the rest,
# it put some 2,300 delay cells on ends that met hold, 240 ps of them on the
# worst output path and 184 ps on the lookup bus to u_part3.
set hold_missed_only 1

# M6 STRAPS
# At release 1.1's offset the top M6 strap straddles the core's top edge at
# 226.8 um, and its cut-off shape bends round each via from M5, which the
# kit's rule M6.AUX.3 forbids. Shifted by 21 tracks, every M6 strap lies
# inside the core.
set shifted_straps {}
foreach {layer options} $core_straps {
  if {$layer eq "M6"} {
    dict set options -offset [expr {[dict get $options -offset] + 21 * 0.064}]
  }
  lappend shifted_straps $layer $options
}
set core_straps $shifted_straps
