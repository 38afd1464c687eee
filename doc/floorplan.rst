Top-level floorplan
===================

The top ``pfc_top`` is an L. Its bounding box is W x H, and the northeast
quarter (x > W/2 and y > H/2) is the notch, which the crypto engine holds.
The notch has no rows, no cells and no pins, and every routing layer is
blocked over it. The lower leg holds ``u_part1``, ``u_part2`` and
``u_part3`` side by side, west to east, in R0 with their pin edges facing
north. The west leg holds ``u_part0``, mirrored (MX) so that its pin edge
faces south. Between the two rows runs the spine, which holds the ingress and
hash registers, the repeaters of the partition buses and, at its east end,
the response register. The top core sits in the northwest quarter beside
``u_part0``, against the notch at the inner corner of the L.

.. image:: pfc_top_routed.png
   :width: 40%

Sizes
-----

We size the top from the partition, whose own floorplan sets it from 54%
utilization with its memories counted. Its hand-off abstract measures
76.626 x 172.800 um.

- Margin: 10.8 um between a partition and a die edge, enough for the pin
  buffers and the repeaters that run along the edge. It is five times the
  2.16 um grid on which rows and M4 tracks meet.
- Channels: 10.8 um between the lower partitions, rounded up so that each
  partition starts on the 0.432 um grid of the site and the M3 and M5
  tracks. The partition pins then sit on the top's tracks. The result is
  11.07 um, under the 12 um limit.
- Width: W = 2 x 10.8 + 3 x 76.626 + 2 x 11.07 = 273.618 um, rounded up to
  273.888 um so that W/2 also lies on the 0.432 um grid.
- Spine: 21.6 um between the lower row and the notch edge. About 600 bus
  wires cross the spine at the inner corner (the two shared operation buses,
  the results of ``u_part2`` and ``u_part3``, BIST and configuration). The
  band gives about 1,100 horizontal tracks on M2, M4 and M6 after the straps.
- Height: H/2 = 10.8 + 172.8 + 21.6 = 205.2 um, so H = 410.4 um. ``u_part0``
  stands against the north margin, so the spine is 43.2 um tall in the west
  leg. The extra height holds the lookup ingress and hash beside the west pins.
- Top core: 49.5 x 203.0 um (10,054 um2), of which the four memories take
  1,190 um2.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - bounding box W x H
     - 273.888 x 410.400 um
   * - die_area_um2 (the L, three quarters of the box)
     - 84,302.7
   * - notch
     - x > 136.944 um, y > 205.200 um
   * - channels
     - 11.07 um, 11.07 um
   * - spine height
     - 21.6 um (lower leg), 43.2 um (west leg)
   * - top core
     - 49.5 x 203.0 um

Placement
---------

The partitions and memories are placed by script and found by name. The
memories stack from the inner corner upwards, stash first, because the stash
is on the lookup path, with their pins facing west into the top core. They
stand in one column centred at x = 112.5 um, between the VSS bumps at
x = 100 um and the VDD bumps at x = 125 um, so that an M9 strap of each
rail passes within 3 um of every memory. The eviction queue's memories draw
about 7.4 mW each over the workload. Flush with the notch edge, 30 um from the
nearest VSS bump, they set the top's worst static drop (2.45% of VSS against
the 2.5% share). In the column, sign-off reads 1.73% (commit 5376f82), with
the worst point inside ``u_part3``. The rest of the top is placed freely. No fence or region is used,
because the global placer already gathers each unit beside its pins and
memories, as the picture shows.

Utilization of the routed top at release 1.0 (commit 5376f82), cells and
taps over the free area of each region, fill left out, read from the final
database by cell centre:

.. list-table::
   :header-rows: 1

   * - Region
     - Bounds (um)
     - Cell area (um2)
     - Utilization
   * - partition (its own floorplan)
     -
     -
     - 55.1%
   * - top core
     - x 87.4 to 136.9, y 205.2 to 408.2
     - 798
     - 9.0%
   * - spine, lower leg
     - y 183.6 to 205.2, full width
     - 2,156
     - 37.0%
   * - spine, west leg
     - x 2.2 to 87.4, y 205.2 to 226.8
     - 946
     - 51.4%
   * - channel between ``u_part1`` and ``u_part2``
     - x 87.4 to 98.5, y 10.8 to 183.6
     - 280
     - 14.6%
   * - channel between ``u_part2`` and ``u_part3``
     - x 175.1 to 186.2, y 10.8 to 183.6
     - 208
     - 10.9%

The 64-entry stash leaves the top core mostly empty. The lookup ingress and
hash crowd the west end of the spine beside the request pins.

Pins
----

Each group of ports gets its own stretch of edge. No pin lies on the two
notch edges.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Stretch (um)
   * - ``lkp_req_*``, ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``
     - west
     - y 183.6 to 224.6, the spine
   * - ``ring_in_*``, ``ring_out_*``, test and scan ports
     - west
     - y 226.8 to 399.6, beside ``u_part0``
   * - ``lkp_rsp_*``
     - east of the lower leg
     - y 183.6 to 200.9, the spine's east end
   * - ``ins_*``
     - south
     - x 81.9 to 104.0, the foot of the first channel
   * - ``evict_*``
     - south
     - x 169.6 to 191.7, the foot of the second channel

Layers
------

The top routes signals on M2 to M7. Over the partitions, which block M1 to
M6, only M7 is free, and it runs vertically. M8 and M9 carry only the power
mesh.

Clock tree
----------

The tree of ``clk`` treats each partition's clk pin as a sink whose
insertion delay is the one in the partition's timing view (about 230 ps at
SS and 125 ps at FF), so the partitions' registers land with the top's. The
four memories' clock pins are taken off the net while the tree is built and
then join the register leaf nearest to each, so that a memory is clocked
with the registers that feed and read it. Timed flat at release 1.0
(``make clock-tree``, commit 5376f82), the mean insertion delay over registers
and memory clock pins is 381 ps
at SS in the top and 368 to 372 ps in the partitions. The specification's
clock tree section gives the whole table.

The partitions were closed against one SDC. Once the tree is built, the
top's flow puts that SDC's budgets on every partition pin, counted from the
instance's clk pin by the partition's own tree latency, so that every instance,
the far east one too, gets its inputs and gives its outputs within them.

Routing
-------

Global routing holds back 5% of the tracks on M2 to M7 and ends with no
overflow. The tightest places are the north edges of the lower partitions,
where their pins come up into the spine, at up to 119% of what detailed
routing can fill. Detailed routing leaves no violation. The layout tool's
crosstalk buffering around hardened blocks is off from the clock tree on,
since at global route it added 8,700 buffers that no limit asked for and
crowded the spine.

Power
-----

The grid has M1 and M2 rails, M5 and M6 straps at a 2.7 um pitch between
the partitions, and M7 straps at a 5.4 um pitch over the whole L, which drop
vias onto the partitions' M6 supply pins. The M8 and M9 mesh follows the
bumps. Each rail's bumps lie on a 50 um grid (VDD from x = y = 25 um, VSS
half a pitch off in x and y), with 16 um pads. Three 1.6 um straps of M9 and
three of M8 run under every pad of their rail, 5.6 um apart, so each pad
sits on its own rail's mesh. A bump counts only where its whole pad lies on
the L: 32 for VDD and 25 for VSS.

The static drop is shared as 0.5% inside a partition and 2.5% in the top. We
ran the first drop analysis on the placed design, before routing, with the
sources on the pads, each partition at 22 mW (its memories at their planned
power and its placed logic) and the top's memories at 2.0 and 1.5 mW. The
total is 124 mW at 0.7 V.

.. list-table::
   :header-rows: 1

   * - Grid
     - Worst VDD drop
     - Worst VSS drop
   * - M5 and M6 at 5.4 um, M7 at 10.8 um
     - 21.6 mV (3.08%)
     - 19.8 mV (2.83%)
   * - M5 and M6 at 2.7 um, M7 at 5.4 um
     - 11.6 mV (1.66%)
     - 8.8 mV (1.25%)

The worst drop lies in the dense hash logic of the west spine. These figures
rest on an abstract of the placed partition and on planned memory power, so
they are estimates. Sign-off takes each bump as nine source points on the M9
straps under its pad.

On the routed top, with the workload's power, sign-off found the worst drop
elsewhere: 2.85% of VSS at the eviction queue's memories. They stand against
the notch, where the nearest VSS bump is 30 um away because the next one
would fall in the notch, and the core grid stops at their edges, so their
own M5 straps carry their current there. Packing those straps from 2.7 um to
0.54 um took the drop to 2.44%. Five mesh straps a pad in place of three
changed nothing, which shows that the loss lies in the memories' own straps.
The straps stay 0.12 um wide, because wider ones take vias whose M4 shapes
break the kit's M4 width rule on the memory pins.

The 1.125 GHz grade
-------------------

The grade keeps release 1.1's outline, partition outline, memory column and
pins, so that either grade fits the same place. The trial at 888 ps with
release 1.0's floorplan and settings (runs record "Trial of the 1.125 GHz
grade") closed the spine in flat timing with +145 ps at SS and failed at the
insert inputs by -15.6 ps. The thin paths lie at the ends of the spine, and
the grade's settings in ``flow/fast/pfc_top.tcl`` and
``flow/fast/pfc_part.tcl`` move logic, not partitions:

- the insert capture registers (``head_key``, ``head_action``) in a region
  in the strip below the partitions at the insert pins, which took the
  insert inputs to +8.9 ps;
- the eviction queue's output registers beside the south pins, because
  ``evict_ready`` enables 522 endpoints (+3.2 ps at SS);
- in the partition, the insert clock gate and the registers behind
  ``res_ins_*`` at the pin edge of the logic column.

The utilization stays below 55% in the partition. SLVT cells are allowed in
repair only, at most 25% of the cells at each level. The trial used none.

Power and drop
~~~~~~~~~~~~~~

Only the switched power of the logic follows the clock, by 941/888 = 1.060.
The memories' power for drop is the fixed figure that the specification
gives per macro (16.8 mW in a partition, 7.0 mW in the top's own
memories), and leakage does not scale either. Static drop grows at most in
the ratio of the total.

.. list-table::
   :header-rows: 1

   * - Level
     - Release 1.1 power
     - Fixed part
     - Expected at 888 ps
     - Release 1.1 drop
     - Expected drop
     - Share
   * - partition
     - 37.3 mW
     - 16.8 mW memories, 0.65 mW leakage
     - 38.5 mW
     - 0.41%
     - 0.43%
     - 0.5%
   * - top, with the partitions
     - 184.5 mW
     - 74.2 mW memories, 3.1 mW leakage
     - 191 mW
     - 1.73%
     - 1.79%
     - 2.5%

Release 1.1's figures are its sign-off runs' (``pfc_part`` and
``pfc_top_eco``, commit 9da7a46), on the workload's activity. The expected
figures are upper bounds for the same layout. The grade's layout is new,
and the partition's sign-off at 888 ps read 38.55 mW but 0.53% on VDD and
0.56% on VSS at a clock leaf, over its share, because the clock leaves and
repair buffers sat between straps 5.4 um apart. The grade packs the
partition's M5 and M6 straps to 2.7 um, the top's pitch, and its sign-off
then read 0.32% and 0.31% at 38.6 mW. The top's sign-off at 888 ps read
191.5 mW, half a milliwatt over the bound, since the grade's top is a new
layout with more wire (379,890 um against 368,988 um) and SLVT cells, and
1.28% drop, below release 1.1's 1.73% because the packed partition straps
take the worst point out of the partitions (release run of release 1.2).
These figures rest on typical-only memory views and are estimates.

The rectangular derivative
--------------------------

The derivative's slot is a rectangle of 362.880 x 228.960 um. It holds the
four partitions of release 1.1 side by side in R0 along the south margin,
``u_part0`` to ``u_part3`` from west to east, with their pin edges facing
north into one band of top logic that runs the full width above them. The
plan is ``flow/rect/pfc_top.tcl`` with its procedures in
``flow/rect/pfc_top/plan.tcl``. Figures below come from the closure build
(runs record "Closure of the rectangular derivative") unless they name the
first trial.

.. list-table::
   :header-rows: 1

   * - Dimension
     - Value
   * - Edge margin (west, south)
     - 10.8 um
   * - Partitions
     - x = 10.800, 98.496, 186.192, 273.888 um, y = 10.8 um
   * - Channels
     - 11.07 um (at most 12)
   * - East margin
     - 12.366 um
   * - Band
     - y = 183.6 to 226.8 um, 43.2 um tall, 2.16 um core margin at the north edge

The width follows from four partitions (76.626 um), three channels and two
margins, 350.5 um, so the slot leaves 1.4 um to spare. The height leaves
the band 43.2 um above the partitions, which takes the tallest memory (28 um
with its halos) and about 14 um of buses beside it.

Band contents
~~~~~~~~~~~~~

The band follows the data flow from west to east. Placement is timing
driven, and only the memories are fixed. The closure build put the units
here (flops, x in um):

.. list-table::
   :header-rows: 1

   * - Unit
     - Flops
     - Where
   * - Lookup ingress and hash
     - 423
     - west end at the request pins (x 32 to 124, median 48)
   * - Stash signatures
     - 1,388 (stash)
     - beside the hash on the lookup path (median 93)
   * - Dispatch and partition buses
     - 327
     - along the band's lower half (median 119)
   * - Insert capture (``head_key``, ``head_action``)
     - 146
     - under the insert pins (x 133 to 156, y 205 to 227)
   * - Insert engine
     - 603
     - middle of the band (median 157)
   * - Stash memories and read data flops
     - 128 read data flops
     - mid-band at the top, x 166 to 221
   * - Response merge and queue
     - 895
     - east half (median 256), towards the response pins
   * - Eviction queue memories, read data and output stage
     - 128 read data and 519 output flops
     - under the eviction pins, x 264 to 306
   * - Ring node and BIST controller
     - 60 and 65
     - in the channel between ``u_part0`` and ``u_part1`` below the band

Memories
~~~~~~~~

Each memory faces its pins west, and the second memory of a pair stands 8
to 9 um east of the first, so that its read data flops fill the gap.

.. list-table::
   :header-rows: 1

   * - Memory
     - Place (lower left, um)
     - Reason
   * - ``u_stash.u_mem.u_macro_low``
     - 175.986, 203.040
     - on the lookup path, against the top of the band
   * - ``u_stash.u_mem.u_macro_high``
     - 201.960, 203.040
     -
   * - ``u_evict_queue.u_mem.u_macro_low``
     - 263.980, 185.760
     - on the band's lower edge above the VDD bump at 275, 175 um
   * - ``u_evict_queue.u_mem.u_macro_high``
     - 280.962, 185.760
     -

The stash stands against the top of the band and leaves the lower half to
the buses. On the lower edge (second build) it left too few tracks over the
mouth of the channel between ``u_part1`` and ``u_part2``, and global routing
stopped on overflow there. The eviction queue stood against the top of the
band in the first trial, 40 um from the nearest VDD bump, where sign-off
found 2.8% of VDD drop (design review R2). On the lower edge, with the band
straps below, the estimate reads 1.9%. Its output stage stands between the
memories and the eviction pins.

Every read data pin drives one functional flop with no repeater
(``make GRADE=rect readpath``: 256 top and 558 partition read pins, 0
repeaters), and no SLVT cell is used (``check-final``: 0 of 26,312 cells).
The grade's L needed 2,819 SLVT cells and 113 read data repeaters for its
eviction queue, which stood about 150 um from its pins.

Cell area and tracks
~~~~~~~~~~~~~~~~~~~~

The closure build placed 3,499 um2 of cells in the band and 458 um2 below
it (channels and margins), against 15,676 um2 of band less 1,190 um2 of
memories, so the band is about 24% full. The buses run east to west on M4
(900 tracks in the band, 450 beside a memory, which blocks M1 to M4), M6
(675) and M2 (1,119, shared with the cells). In the first trial 1,033 nets
crossed the band at x = 210 um beside the stash (321 on M2, 339 on M4 and
381 on M6), against 450 M4 and 675 M6 tracks there (design review R3). The
closure build's final global route used 21% of M4 and 22% of M6 over the
die and left 25 gcell edges over capacity, and detailed routing ended with
no violation. The partitions' pin edges take their 444 pins on M3 and M5
into the band from below.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Stretch
     - Length
     - Pins
     - Layers and slots at three tracks
   * - West, along the band
     - 38.9 um
     - 122
     - M4 and M6, about 470
   * - West, beside ``u_part0``
     - 168.5 um
     - 61
     - M4 and M6, about 2,000
   * - East, along the band
     - 38.9 um
     - 42
     - M4 and M6, about 470
   * - North, insert
     - 66 um
     - 126
     - M3 and M5, about 1,070
   * - North, eviction
     - 68 um
     - 130
     - M3 and M5, about 1,100
   * - North, clocks
     - 10 um
     - 2
     - M3 and M5
   * - North, each partition's scan
     - 16 um
     - 8
     - M3 and M5

A pin is kept a pin width (0.2 um) inside each end of its stretch, since
the pin placer may centre a pin on the end of its region.

Power and drop
~~~~~~~~~~~~~~

The grid is release 1.1's: M5 and M6 at 2.7 um, M7 at 5.4 um, the memories'
M5 straps packed to 0.54 um, and the M8 and M9 mesh under each bump's pad.
The bumps keep their 50 um grid from the die's corner, and on the rectangle
28 VDD and 28 VSS pads lie wholly on the die (``signoff/bumps.py`` writes
the list for each outline). The grid differs in two places:

- The bumps' top row at y = 225 um falls off the die, so the band is fed
  from the VDD row at y = 175 um, and the M8 mesh had no VDD strap between
  181 and 219 um. Two VDD straps on M8 at y = 187.5 and 212.5 um, between
  the VSS straps of the row at 200 um, shorten the M7 path into the band.
- The M6 straps are shifted by 21 tracks, so that none straddles the core's
  top edge, where the cut-off strap bent round every via from M5 (the kit's
  rule M6.AUX.3, found by sign-off on the first trial).

The planning estimate (``make GRADE=rect drop-pfc_top``, on the placed
grid with the workload's memory power) read:

.. list-table::
   :header-rows: 1

   * - Build
     - Worst VDD drop
     - Where
   * - First trial (sign-off ``ir``)
     - 19.6 mV (2.8%)
     - ``u_evict_queue.u_mem.u_macro_low`` at the top of the band
   * - Eviction queue on the lower edge
     - 17.3 mV (2.48%)
     - the same memory
   * - and the band straps
     - 13.7 mV (1.96%)
     - the hash at the band's west end
   * - Closure build (M6 shifted)
     - 13.4 mV (1.91%)
     - ``u_stash.s6_key[88]`` beside the stash

VSS drops at most 1.83% (inside ``u_part0``). The estimate takes the notch
from the plan, so it serves the rectangle and the L alike.

Clock trees
~~~~~~~~~~~

``clk`` enters at the middle of the north edge, so the tree's root stands
over the middle of the band and every partition's clock pin is at most
about 180 um away. The tree balances each partition's clock pin so that its
registers sit with the top's: in the closure build the partitions' register
means lie 8.0 to 10.8 ps before the top's at SS and 2.2 to 3.9 ps after them
at FF, inside the 30 ps that ``make clock-tree`` allows.

``ring_clk`` drives 65 registers from the west margin, and its own tree is
185 ps shorter than the core tree at SS (``cts/ring_delay.rpt``: 124.0
against 309.4 ps on placement estimates). In scan shift the tester gives
both clocks one edge, so every ring-to-core crossing needed that much hold
delay (the grade's open items G2 and G4). The derivative's tree step puts
two HB4 delay cells (67 and 62 ps) and two buffers (24 ps each) at the root
of the ring tree, which bring the ring registers' mean arrival at SS within
8 ps of the core registers'. ``make GRADE=rect composition`` gives what the
crossings and ready inputs are made of, beside the grade's:

.. list-table::
   :header-rows: 1

   * - Path (worst setup, func at SS)
     - Derivative: data, delay cells (slack)
     - Grade: data, delay cells (slack)
   * - ring to core, within the 941 (888) ps bound
     - 207.7 ps, 0.0 ps
     - 853.4 ps, 680.9 ps
   * - core to ring
     - 282.0 ps, 0.0 ps
     - 255.0 ps, 0.0 ps
   * - ``ring_rst_n`` to its synchronizer
     - 199.2 ps, 103.2 ps
     - 831.8 ps, 791.5 ps
   * - ``lkp_rsp_ready`` (397 or 420 ps budget)
     - 385.2 ps, 0.0 ps (+31.1 ps)
     - 377.7 ps, 52.6 ps (+11.4 ps)
   * - ``evict_ready`` (486 or 515 ps budget)
     - 268.2 ps, 0.0 ps (+29.9 ps)
     - 293.1 ps, 30.3 ps (+11.6 ps)

The reset pins still take some hold delay in scan shift (design review R4):
each is timed against its own clock's reference register, while the
synchronizers' first stages are clocked up to 40 ps later.

Scan
~~~~

Each partition keeps its four chains (346 to 347 flops), whose ports lie
over its own pin edge. The top's nine core chains (531 to 535 flops) and the
ring's chain (65) are stitched by placement; their ports and the scan
enable use the west margin.

Partition budgets
~~~~~~~~~~~~~~~~~

``make GRADE=rect budgets`` on the closure build gave at SS:

.. list-table::
   :header-rows: 1

   * - Path
     - Instance
     - Assumed
     - Real
     - Margin
   * - lookup bus from the west (``op_lkp_key``)
     - ``u_part3``
     - 619.1 ps
     - 490.1 ps
     - 129.0 ps
   * - lookup bus, nearest (``op_lkp_valid``)
     - ``u_part0``
     - 619.4 ps
     - 316.7 ps
     - 302.7 ps
   * - results to the merge (``res_lkp_action``)
     - ``u_part0``
     - 300.9 ps
     - 426.3 ps
     - 125.4 ps
   * - ``scan_out`` to its pins
     - ``u_part1``
     - 304.9 ps
     - 537.7 ps
     - 232.8 ps
   * - ``rst_n``, the thinnest
     - ``u_part0``
     - 519.6 ps
     - 425.1 ps
     - 94.5 ps

At FF the thinnest hold margin is 4.1 ps, on ``res_ins_key`` of
``u_part2``. In the first trial the farthest instance's lookup bus had 44.5
ps, and most of its path was hold padding on the trunk that feeds all four
instances (design review R1).

Spare cells of the derivative
-----------------------------

From release 1.4 the derivative's top changes in metal only, so its base
(``pfc_top_base``) carries spare cells: release 1.3's routed top with spare
clusters added by a scripted stage, every cell of release 1.3 in its place.
The plan is ``flow/spares/settings.tcl``, and the counter change of the
same release (doc/eco.rst, section "Release 1.4 counter change") was known
when it was set.

Grid and menu
~~~~~~~~~~~~~

The top's registers stand in the band and in the upper parts of the three
channels. The clusters follow them:

.. list-table::
   :header-rows: 1

   * - Group
     - Centres
     - Clusters
   * - band, regular
     - x = 20 to 340 um every 40 um, y = 193 and 215 um
     - 18
   * - band, over the flush control and the insert engine
     - x = 80, 120, 160, 200 um, between the regular columns
     - 8
   * - channels, regular
     - x = 92.96, 180.66, 268.35 um, y = 145 and 167 um
     - 6
   * - first channel, over the register file and the ring node
     - x = 92.96 um, y = 134, 156 and 178 um
     - 3

The register file and the ring node stand in the first channel, between
``u_part0`` and ``u_part1``, so that channel holds five clusters over 44 um.
Each cluster holds 25 RVT spares and one ``TIELOx1``:

.. list-table::
   :header-rows: 1

   * - Kind
     - Per cluster
   * - ``NAND2x1``, ``NAND3x1``, ``NOR2x1``, ``NOR3x1``, ``OR2x2``
     - 1 each
   * - ``NAND4xp75``
     - 3
   * - ``NOR4xp75``
     - 4
   * - ``AND2x2``, ``INVx1``
     - 2 each
   * - ``BUFx2``, ``BUFx4``
     - 1 each
   * - ``AOI21x1``, ``OAI21x1``, ``AO22x1``, ``AOI22x1``
     - 1 each
   * - ``XOR2xp5``, ``XNOR2xp5``
     - 1 each
   * - ``DFFHQNx1`` (clock and data tied low, no scan, no reset)
     - 1

That is 875 spares, 3.3% of the 26,441 cells of release 1.3's top, and 35
tie cells. The kit has no two-input mux, so a mux is an ``AO22`` with an
inverter. The four-input gates are ``xp75``, the only four-input size.
``XOR2x1`` and ``XNOR2x1`` carry M2 shapes of their own, so their
``xp5`` sizes stand in, which fit under more of the release's wiring.
No spare is SLVT.

Placement and ties
~~~~~~~~~~~~~~~~~~

Spares may not disturb a wire of the release, so each goes into a run of
free sites that at most one M1 or M2 wire or via of the release crosses,
with a free site on each side. A cell with M2 shapes of its own takes a run
that none crosses. The stage takes the nearest such run within 20 um of the
cluster's centre, cell by cell. Every spare input, clock pins included,
goes to the cluster's tie net, and every output is open. Spares and tie
cells are ``dont_touch``, outside the scan chains and outside any repair.
The fill is removed for the spares and placed again.

The tie nets are routed in a session of their own, in which every other
net's wiring is held as special wiring, so that the router can neither move
it nor rip it up. Left free, the router also moves neighbouring nets and
clock trunks. The tie nets' wiring is then spliced into release 1.3's DEF,
whose every other line stays as it was, and the final database is read back
from that DEF.

Reach
~~~~~

The spare check (``make base-checks``, spare check on the base) gives:

- every one of the 4,882 top registers lies within 20.0 um of a cluster's
  bounding box in a straight line, against the 25 um of the plan (27.2 um
  rectilinear, ``u_lookup_ingress.ingress_key[48]``, midway between the
  band's columns at 20 and 60 um);
- the farthest top register from a free spare of each kind is 21.5 to
  25.5 um away, and 27.8 um for the spare flop.

The counter change was mapped by hand onto this plan before the base was
released. It takes 58 spares, at most a quarter of any kind within 50 um of
the register file:

.. list-table::
   :header-rows: 1

   * - Kind
     - Within 50 um of the register file
     - Used by the counter change
   * - ``NOR4xp75``
     - 79
     - 17
   * - ``NAND4xp75``
     - 60
     - 9
   * - ``AND2x2``
     - 40
     - 8
   * - ``INVx1``
     - 39
     - 5
   * - ``NAND2x1``, ``NOR2x1``
     - 20 each
     - 5 each
   * - ``NOR3x1``, ``AOI21x1``
     - 20 each
     - 4 each
   * - ``OR2x2``
     - 19
     - 1

The first plan, at two NOR4 to a cluster and three clusters in the first
channel, left the eviction counter's full-count gates 50 to 80 um from its
flops and missed setup at SS by 238.7 ps in the first trial of the change;
the plan was changed before the base was built.
