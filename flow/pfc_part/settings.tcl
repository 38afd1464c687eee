# LIBRARIES
set cell_vts      {R L}                   ;# SLVT is loaded only for timing repair
set corner        SS
set macro_masters {fakeram_256x128 fakeregfile_32x46}
set slvt_max      0.25
set dont_use      {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN* DHLx* DLLx* ICG*}

# FLOORPLAN
set site                  asap7sc7p5t
set target_utilization    0.54
set utilization_tolerance 0.02
set core_margin  2.16                     ;# multiple of the row height and the M4 pitch
set macro_grid_y 2.16                     ;# common multiple of the 0.27 um rows and the 0.048 um M4 tracks
set macro_halo   {1.08 0.54}              ;# x y, kept free of rows and cells
set channel_max  12.0
set logic_column_min 14.0                 ;# narrower rows beside a macro get no taps
set notch        {}                       ;# none, the partition is a rectangle

# MACROS
set way_master fakeram_256x128
set ref_master fakeregfile_32x46
set macro_orientations {
  {g_way\[0\]*} MY
  {g_way\[1\]*} MY
  {g_way\[2\]*} R0
  {g_way\[3\]*} R0
  {u_ref*}      R0
}
set pin_strip_width   2.16                ;# partial blockage along each way pin edge
set pin_strip_offset  0.27                ;# clear of the row end caps
set pin_strip_density 50

# TAPS
set tap_master   TAPCELL_ASAP7_75t_R
set tap_distance 25.0                     ;# the kit asks for a tap within 30 um

# PINS
set pin_edge       top
set pin_layers     {M5 M3}
set pin_min_tracks 3

# ROUTING
set signal_layers M2-M6
set clock_layers  M4-M6
set top_layer     M6
set power_only_layers {}                  ;# nothing above top_layer, supplies included

# POWER
# Connections are lower and upper layer, then any options of the via.
set supply_pin_layer M6
set rail_layers      {M1 M2}
set rail_width       0.018
set core_straps {
  M5 {-width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3}
  M6 {-width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513}
}
set core_connects  {{M1 M2} {M2 M5} {M5 M6}}
# The reference memory draws about 9 mA on 6 um of width. At a 2.7 um pitch
# it met M6 through six vias a rail and dropped 1.4%, so the straps are
# packed to a 0.54 um pitch. They keep the narrow width, because wider ones
# take vias whose M4 shapes break the kit's M4 width rule where the top sees
# the memories without their pins.
set macro_straps {
  M5 {-width 0.12 -spacing 0.072 -pitch 0.54 -offset 0.3}
}
set macro_connects {{M4 M5} {M5 M6}}

# PLACEMENT
set place_density 0.62
set timing_paths  20

# SCAN
set scan_chains        {{clk 0 4}}        ;# clock domain, first port bit, chains
set scan_chain_max     600
set scan_exclude       {*first_stage*}    ;# synchronizer first stages stay plain flops
set scan_enable        scan_en
set scan_in_port       scan_in
set scan_out_port      scan_out
set scan_enable_fanout 32
set scan_inverter      INVx2_ASAP7_75t_R
set scan_buffer        BUFx2_ASAP7_75t_R
set block_scan_chains  {}

# PORT BUFFERS
set port_buffer BUFx2_ASAP7_75t_R

# CLOCK TREE
# The platform prices clock wires at 51 ohm/um. The tree is routed on M4 to
# M6, so its estimate takes M5 (19 ohm/um).
set fast_corner       FF
set clock_buffers     {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set clock_wire_layer  M5
set clock_max_skew    20                  ;# ps, the tree's own and the reserve for routing
set memory_clock_pins {clk wclk rclk}

# TIMING REPAIR
# The memories ask 50 ps of hold at every corner. The delay cells are freed
# for hold repair alone, where they halved the buffers that it adds. Cells
# cover a tenth of the core, so area is cheap.
set setup_margin    10                    ;# ps
set hold_margin     10                    ;# ps, of which flat timing at the top takes 4 to 6
set area_per_period 20                    ;# percent of area that 1% of period is worth
set hold_cells      {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

set eco_setup_margin 0                  ;# ps; the partition skips the ECO repair

# GLOBAL ROUTE
set route_adjustment 0.10                 ;# share of tracks held back; 0.15 and 0.25 left edges over it

# FINISH
# Each gap takes a filler of its neighbours' threshold flavour.
set filler_cells {
  FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
}
set physical_cells [concat TAPCELL_ASAP7_75t_R $filler_cells]

# VIEWS
# Each timing view is written in a session that has its own corner alone
# loaded. With several loaded, the fast view takes the slow clock to output.
set abstract_corner SS
if {[info exists ::env(VIEW_CORNER)]} {
  set corner $::env(VIEW_CORNER)
}
