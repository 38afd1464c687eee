# LIBRARIES
set cell_vts      {R L}                   ;# SLVT is loaded only for timing repair
set corner        SS
set macro_masters {fakeram7_128x64 fakeregfile_64x64}
set block_masters {pfc_part}
set block_views   [file dirname $build]/pfc_part/views   ;# the routed partition's hand-off views
set slvt_max      0.25
set dont_use      {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN* DHLx* DLLx* ICG*}

# FLOORPLAN
set site           asap7sc7p5t
set core_margin    2.16                   ;# multiple of the row height and the M4 pitch
set edge_margin    10.8                   ;# partition to a die edge
set channel_target 10.8
set channel_max    12.0
set spine_height   21.6                   ;# lower leg, from the partitions to the notch edge
set block_grid_x   0.432                  ;# common multiple of the site and the M3 and M5 pitches
set block_grid_y   2.16                   ;# common multiple of the rows and the M4 pitch
set macro_halo     {1.08 1.08}            ;# x y, kept free of rows and cells, blocks too
set notch          {0.5 0.5 1.0 1.0}      ;# northeast quarter, left bottom right top as shares of the die box

# PARTITIONS
# Lower leg west to east, then the west leg, whose pin edge faces south.
set partitions {
  u_part1 lower R0
  u_part2 lower R0
  u_part3 lower R0
  u_part0 west  MX
}

# MACROS
# Stacked from the inner corner of the L upwards, pins facing west into the
# top core, in a column centred between the VSS bumps at x = 100 um and the
# VDD bumps at x = 125 um, so that both rails' M9 straps pass within 3 um of
# every memory.
set core_macro_column 112.5                ;# um, centre of the column
set core_macros {
  u_stash.u_mem.u_macro_low
  u_stash.u_mem.u_macro_high
  u_evict_queue.u_mem.u_macro_low
  u_evict_queue.u_mem.u_macro_high
}
set macro_orientations {
  {u_stash.*}       R0
  {u_evict_queue.*} R0
}

# TAPS
set tap_master   TAPCELL_ASAP7_75t_R
set tap_distance 25.0                     ;# the kit asks for a tap within 30 um

# PINS
set pin_hor_layers {M4 M6}
set pin_ver_layers {M5 M3}
set pin_min_tracks 3
set pin_groups {
  lookup_request  west  spine   {lkp_req_*}
  clocks          west  spine   {clk rst_n ring_clk ring_rst_n}
  ring            west  upper   {ring_in_* ring_out_*}
  test            west  upper   {scan_en test_mode mbist_mode scan_in* scan_out*}
  lookup_response east  lower   {lkp_rsp_*}
  insert          south channel1 {ins_*}
  eviction        south channel2 {evict_*}
}

# ROUTING
set signal_layers M2-M7
set clock_layers  M4-M7
set top_layer     M7
set power_only_layers {M8 M9}             ;# the bump mesh alone

# POWER
# Connections are lower and upper layer, then any options of the via. The
# default via arrays between M6 and M7 and between M8 and M9 break the kit's
# cut spacing, so these two take an explicit cut pitch.
set supply_pin_layer M9                   ;# the bumps land on the M9 straps
set rail_layers      {M1 M2}
set rail_width       0.018
set core_straps {
  M5 {-width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3}
  M6 {-width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513}
  M7 {-width 0.544 -spacing 2.156 -pitch 5.4 -offset 2.7}
}
set core_connects {
  {M1 M2} {M2 M5} {M5 M6} {M6 M7 -cut_pitch 0.078} {M7 M8} {M8 M9 -cut_pitch 0.114}
}
# The eviction queue's memories draw the most current of the top core. At a
# 2.7 um pitch they dropped 6 mV more than the cells beside them, so the
# memories' straps are packed to 0.54 um. The straps keep the narrow
# width, because wider ones take vias whose M4 shapes break the kit's M4
# width rule on the memory pins.
set macro_straps {
  M5 {-width 0.12 -spacing 0.072 -pitch 0.54 -offset 0.3}
}
set macro_connects {{M4 M5} {M5 M6}}
set block_connects {{M6 M7 -cut_pitch 0.078}}   ;# onto the partitions' M6 supply pins

# BUMPS
# Each rail's bumps lie on a square grid, VSS half a pitch off VDD in x and
# y. Three M8 and three M9 straps run under every pad of their rail, so each
# pad sits on its own rail's mesh. Strap offsets place centres from the
# corner of the core.
set bump_pitch  50.0
set bump_origin {25.0 25.0}               ;# first VDD bump
set bump_pad    16.0
set bump_straps {-5.6 0.0 5.6}            ;# from the pad centre
set mesh_width  1.6
foreach shift $bump_straps {
  foreach {layer origin} [list M8 [lindex $bump_origin 1] M9 [lindex $bump_origin 0]] {
    lappend core_straps $layer [list -width $mesh_width -pitch $bump_pitch \
      -spacing [expr {$bump_pitch / 2 - $mesh_width}] -offset [expr {$origin + $shift - $core_margin}] \
      -starts_with POWER]
  }
}

# DROP ANALYSIS
# The planning estimate takes per-square resistances for every layer, M8 and
# M9 at M7's value (the kit gives them none), as the sign-off command's drop
# analysis states them in its script, and feeds each rail at its bumps' pads.
set sheet_resistance {
  M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.38 M7 0.401 M8 0.401 M9 0.401
  V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3
}
set supply_voltage   0.7
set drop_limit_pct   2.5                  ;# the top's share of the 3 % static drop
# The memories and partitions take the power that the sign-off's power
# analysis gave them over its workload (sign-off of the top at 05b6800); the
# placed logic takes the default activity.
set macro_power {fakeram7_128x64 4.99 fakeregfile_64x64 7.35 pfc_part 37.3}   ;# mW

# PLACEMENT
set place_density 0.55
set timing_paths  20

# SCAN
set scan_chains        {{clk 16 9} {ring_clk 25 1}}   ;# clock domain, first port bit, chains
set scan_chain_max     600
set scan_exclude       {*first_stage*}    ;# synchronizer first stages stay plain flops
set scan_enable        scan_en
set scan_in_port       scan_in
set scan_out_port      scan_out
set scan_enable_fanout 32
set scan_inverter      INVx2_ASAP7_75t_R
set scan_buffer        BUFx2_ASAP7_75t_R
set block_scan_chains  {{u_part0 0 4} {u_part1 4 4} {u_part2 8 4} {u_part3 12 4}}   ;# instance, first port bit, chains

# PORT BUFFERS
set port_buffer BUFx2_ASAP7_75t_R

# PARTITION BUDGETS
# Latest arrival of each group of partition inputs after the mean clock
# arrival at its registers, the earliest for all, and the time before the
# next clock at which outputs are captured, in ps, as in the partition's SDC.
# The mean register latency behind the partition's clk pin is read from its
# routed layout alone, at each corner.
set block_input_budgets {
  {op_* cfg_* bist_valid bist_write bist_addr* bist_value bist_checker bist_clear} 600
  {scan_en test_mode mbist_mode scan_in*} 600
  rst_n 500
}
set block_input_earliest 20
set block_output_budgets {
  {res_* bist_fail* scan_out*} 600
}
set block_tree_latency   {SS 230 FF 125}

# CLOCK TREE
# The tree is routed on M4 to M7, so its estimate takes M5 (19 ohm/um) in
# place of the platform's 51 ohm/um.
set fast_corner       FF
set clock_buffers     {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set clock_wire_layer  M5
set clock_max_skew    20                  ;# ps, the tree's own and the reserve for routing
set memory_clock_pins {clk wclk rclk}

# TIMING REPAIR
# The memories ask 50 ps of hold at every corner, so the delay cells are
# freed for hold repair alone.
set setup_margin    10                    ;# ps
set hold_margin     10                    ;# ps
set area_per_period 20                    ;# percent of area that 1% of period is worth
set hold_cells      {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# The ECO stage repairs setup at the slow corner alone. Sign-off found a
# port path 16 ps worse than the flow did, with its own extraction and port
# reference, so the ECO aims 20 ps beyond zero.
set eco_setup_margin 20                   ;# ps

# GLOBAL ROUTE
set route_adjustment 0.05                 ;# share of tracks held back; 0.10 and 0.15 left edges over it

# FINISH
set filler_cells {
  FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
}
set physical_cells [concat TAPCELL_ASAP7_75t_R $filler_cells]
