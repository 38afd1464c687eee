Pangani-FC integration notes
============================

Pangani-FC is delivered to the chip as one hardened block, ``pfc_top``, on
the ASAP7 kit. The block is an L that holds four instances of the hardened
partition ``pfc_part`` and the top's own logic and memories. It runs on a
941 ps core clock and a 125 MHz register ring clock and takes one 0.7 V
supply from bumps on M9. Ports, registers and ordering rules are specified in
the Pangani-FC interface note, and the constraints are explained in the
Pangani-FC timing constraints note. Every figure below comes from the
release run of release 1.0 (commit 5376f82), but for the sections
`Release 1.1`_ and `The 1.125 GHz grade`_, and names the step that gave it
by a label from the table in `Runs behind the figures`_.

Release 1.1
-----------

Release 1.1 (commit ``9da7a46``) delivers the same block with two more
read-only registers, ``STASH_LEVEL`` at 0x0D (valid stash entries, 0 to 64)
and ``EVICT_LEVEL`` at 0x0E (records in the eviction queue, 0 to 64). The
interface note gives what each counts in every case and its read latency,
and accesses to 0x0D and 0x0E no longer answer with the error bit. The
change is an ECO on release 1.0's routed top: ports, pins, pin order,
outline, the placement of every cell of release 1.0 and the clock tree stay
as they were, and the partitions and their hand-off files are release 1.0's.
The sections below give release 1.0's figures. These moved, all from the
release run of release 1.1 (runs/release_1.1.rst):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - top cells added, removed
     - none
     - 192 added (21 flops, 170 gates, one scan inverter), 59 removed
   * - top setup slack, SS (top sign-off)
     - +17.9 ps
     - +17.7 ps
   * - flat setup slack, SS, func and mbist (flat timing run)
     - +24.6 ps
     - +23.7 ps
   * - top power over the workload (top sign-off)
     - 184.2 mW
     - 184.5 mW
   * - top clock slew at TT, skew (top sign-off)
     - 25.0 ps, 38.7 ps
     - 28.2 ps, 38.3 ps
   * - ``clk`` insertion over both levels, SS and FF (clock tree check)
     - 363.6 to 420.6 ps, 197.5 to 235.3 ps
     - 363.9 to 420.7 ps, 197.6 to 235.3 ps
   * - scan chain 18
     - 533 flops
     - 554 flops, the 21 new flops in two segments, the odd one ending in
       an inverter so that the chain still reads back what it is fed

Hold slack (+9.6 ps at the top, +9.5 ps flat in ``shift``), the static drop
(1.73%), the outline and every pin are unchanged. ``make handoff`` now
writes the patched top's files, and ``make handoff-1.0`` release 1.0's.

The 1.125 GHz grade
-------------------

Release 1.2 adds a faster grade of release 1.1: the same function,
registers, memories, outline and pins, with ``clk`` at 888 ps (1.125 GHz).
The grade's two levels are built afresh, so every cell inside the outline
differs from release 1.1's, but its top abstract has release 1.1's pins
(517 pins equal in name, direction, use, layer and shape, hand-off check
``abstract-pins``), so either grade drops into the same place on the chip.
``make handoff`` writes the grade's files into ``build/fast/handoff/``, in
the same set as release 1.1's (`Hand-off files`_). Every figure in this
section comes from the release run of release 1.2 (runs/release_1.2.rst);
the sections below it give release 1.0's and 1.1's.

Clocks and modes. ``ring_clk`` stays at 8.0 ns and scan shift at 10 ns from
the tester. ``mbist`` runs on ``clk``, so the march's 5,125 cycles take
4.55 us. The crossings between ``clk`` and ``ring_clk`` are bounded by one
core period, ``set_max_delay 888``, in place of 941.

Port budgets. The top's functional budgets keep their share of the cycle.
They count from the clock arrival at the top's reference register, as in
release 1.1. The reset, ring, test and shift budgets are release 1.1's.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input and output delay, release 1.1
     - Grade
   * - ``lkp_req_*``
     - ``clk``
     - 380 ps
     - 359 ps
   * - ``lkp_rsp_*``
     - ``clk``
     - 420 ps
     - 397 ps
   * - ``ins_*``, ``evict_*``
     - ``clk``
     - 515 ps
     - 486 ps
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 4.0 ns
     - 4.0 ns
   * - ``scan_*``, ``test_mode``, ``mbist_mode``, ``rst_n``,
       ``ring_rst_n``
     - as release 1.1
     - as `Pins`_ gives
     - unchanged

Timing views. The grade's views are written as release 1.1's, each corner
in a session of its own and from constraints without port drivers. The
mean clock arrival at each level's registers, and its skew and worst clock
slew, from the grade's sign-off runs:

.. csv-table::
   :header: "Level, clock", "Mean arrival SS (ps)", "TT (ps)", "FF (ps)", "Skew (ps)", "Clock slew, TT (ps)"

   "``pfc_part_fast``, ``clk``", 198.1, 140.5, 107.8, 10.9, 24.8
   "``pfc_top_fast``, ``clk``, top registers only", 410.1, 289.5, 220.4, 25.0, 25.0
   "``pfc_top_fast``, ``ring_clk``", 122.6, 86.6, 65.7, not given, not given

A chip that times the grade's top view from its ``clk`` pin must deliver
``clk`` that much ahead of its own registers, as for release 1.1. Flat over
both levels (clock tree check), ``clk`` reaches its 10,362 register and 30
memory clock pins at 383.2 to 434.5 ps at SS and 206.8 to 232.8 ps at FF.
Timed from the reference register in the hand-off's wrapper, the view
agrees with sign-off within 1.2 ps at SS, TT and FF on every path kind and
check. Release 1.2's hand-off read it 19 to 53 ps pessimistic on outputs,
because its comparison shifted output slacks by the wrong arrival of the
reference register (runs record "Hand-off views of both levels", section
"Top timing views against sign-off"). The hand-off after release 1.3 judges
every pin group, and the grade's views agree with sign-off within 1.7 ps in
each (same record, section "Top views pin group by pin group"). The ready
inputs had read up to 7.9 ps pessimistic on hold, because the views timed
gates with two input pins on one net as switching together and sign-off
lists one path an endpoint, which left some of their paths out.

Slack. Worst over the three modes, from the sign-off runs and the flat
timing run:

.. list-table::
   :header-rows: 1

   * - Level
     - Setup, SS
     - Hold, FF
   * - ``pfc_part_fast``
     - +8.5 ps
     - +12.8 ps
   * - ``pfc_top_fast``
     - +11.9 ps
     - +12.0 ps
   * - flat, both levels
     - +2.5 ps (a partition's scan output into ``scan_out[13]``)
     - +12.3 ps

Power and drop. On the sign-off workload at the typical corner, with
each partition counted at its own run's figure:

.. list-table::
   :header-rows: 1

   * - Level
     - Power (mW)
     - Of which memories and partitions (mW)
     - Current at 0.7 V (mA)
     - Worst drop
     - Share
   * - ``pfc_part_fast``, each instance
     - 38.56
     - 35.67
     - 55.1
     - 0.32% (2.21 mV) VDD at ``u_ref.u_macro``
     - 0.5%
   * - ``pfc_top_fast``, whole block
     - 191.50
     - 179.93
     - 273.6
     - 1.28% (8.94 mV) VDD at ``u_evict_queue.u_mem.u_macro_high``
     - 2.5%

Against release 1.1 the block takes 7.0 mW more (3.8%), about 10 mA, a
mean of 8.5 mA per VDD bump. The grade's partition packs its M5 and M6
straps at 2.7 um, so the drop inside each instance falls to 0.32%, and the
top's worst point moves from inside ``u_part3`` to the eviction queue.

Cells. The grade's top uses SLVT cells in timing repair, 2,819 of 31,613
cells (8.9%), against none in release 1.1. Its leakage at TT is 0.56 mW in
the top's own logic, against 0.53 mW. The partition uses none.

The rectangular derivative
--------------------------

Release 1.3 adds a derivative of release 1.1, ``pfc_top_rect``, for the
second SmartNIC's rectangular slot of 362.880 x 228.960 um (83,085.0 um2).
It has release 1.1's function, registers, memories, clocks, modes and port
budgets, and it places release 1.1's partition as built: the four instances
take the same ``pfc_part`` LEF, GDS and views, whose checksums in the
hand-off's manifest equal release 1.1's. Only the top is new. ``make
handoff`` writes it into ``build/rect/handoff/`` in the same set of files as
release 1.1's (`Hand-off files`_). The figures below come from the sign-off
of the closure build (runs record "Closure of the rectangular
derivative"); runs/release_1.3.rst gives the release run's.

Pins. The 515 signal pins keep release 1.1's names and directions, on other
edges. Positions are from the die's southwest corner, in um:

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Placed along the edge
     - Layers
   * - ``lkp_req_*`` (122)
     - west
     - y 186.3 to 198.6
     - M4, M6
   * - ``ring_*``, ``ring_clk``, ``ring_rst_n``, ``scan_en``,
       ``test_mode``, ``mbist_mode``, the top's ``scan_in[16:25]`` and
       ``scan_out[16:25]``
     - west
     - y 13.3 to 181.2
     - M4, M6
   * - ``lkp_rsp_*`` (42)
     - east
     - y 187.5 to 205.1
     - M4, M6
   * - ``ins_*`` (126)
     - north
     - x 143.0 to 153.7
     - M3, M5
   * - ``clk``, ``rst_n``
     - north
     - x 174.2 and 174.3
     - M5, M3
   * - ``evict_*`` (130)
     - north
     - x 262.2 to 287.4
     - M3, M5
   * - ``scan_in`` and ``scan_out`` of ``u_part0`` to ``u_part3`` (bits 0
       to 15, four each)
     - north, above each partition
     - x 69.0, 156.7, 244.4 and 332.1, each over 0.5 um
     - M3, M5

No pin lies on the south edge. The supply pins are the M9 straps under the
bumps, on the same 50 um grid from the die's corner as release 1.1's; on the
rectangle 28 VDD and 28 VSS pads lie wholly on the die, the top row at
y = 225 um falling off it.

Timing views. The views are written as release 1.1's, each corner in a
session of its own from sign-off's extraction of that corner. In the
hand-off's wrapper, timed from the reference register, they agree with
sign-off within 1.3 ps at SS, TT and FF on every path kind and check. The
mean clock arrival at the top's registers from sign-off, in ps:

.. csv-table::
   :header: "Clock", "SS", "TT", "FF"

   "``clk``", 386.7, 269.0, 202.7
   "``ring_clk``", 391.7, 274.3, 208.0

``ring_clk`` now arrives with ``clk`` (release 1.1's ring tree was some 270
ps shorter at SS), because the derivative delays the ring tree to the core
tree's insertion. Sign-off gives 12.9 ps of skew and 25.4 ps of clock slew.

Slack. Sign-off of the top: +33.1 ps setup at SS, +10.0 ps hold at FF (in
``shift``; +10.2 ps in ``func`` and ``mbist``). Flat over both levels:
+29.9 ps setup at SS and +10.1 ps hold at FF in every mode. Every port
budget of the partition holds in every instance, the thinnest by 94.5 ps of
setup (``u_part0`` ``rst_n``) and 4.1 ps of hold (``res_ins_key``).

Power and drop. On the sign-off workload at the typical corner, with each
partition counted at its own run's 37.27 mW, the block takes 184.83 mW
(264 mA at 0.7 V), of which 173.76 mW are memories and partitions. The
worst static drop in the top is 12.8 mV (1.83%) on VDD, beside the
eviction queue's memories, and 11.8 mV (1.69%) on VSS, against the 2.5%
share. The partition's own drop is release 1.1's (0.41%).

Cells. The derivative's top holds 26,441 cells, none of them SLVT, and its
synthesis gave 19,326 cells, as release 1.1's patched top.

Spare cells and the counter change (release 1.4)
------------------------------------------------

Release 1.4 hands off ``pfc_top_meco``: release 1.3's derivative top with
875 spare cells in 35 clusters (the spare-cell base, ``pfc_top_base``) and
the counter change made on them in metal only. Pins, outline, views and
budgets are the derivative's. The counters' new behaviour is in the
interface note, section "Statistics counters".

- Every spare and tie cell is named ``spare_cNN_*``. The hand-off's
  ``pfc_top_spares.tsv`` lists each with its master, place and the gate of
  the change that uses it, if any (58 in use, 817 free).
- ``dont_touch`` is not carried by the DEF or the netlist. Read
  ``pfc_top_spares.sdc``, which sets it on every spare and tie cell, before
  any repair or buffer removal on the top, or the free spares are lost.
- A free spare has every input on its cluster's ``TIELOx1`` and its output
  open. The spare flops (``DFFHQNx1``, one a cluster) have clock and data
  tied low, no reset and no scan; they are in no chain and time no path.
- A later change in metal only reconnects free spares and reroutes the
  nets it touches, with every other wire held (doc/eco.rst). The hand-off's
  ``pfc_top_masks.rpt`` lists the masks that release 1.4's change altered
  against the base, whose DEF and GDS are in the hand-off's ``base`` folder.

Outline and placement
---------------------

The bounding box is 273.888 x 410.400 um with the origin at its southwest
corner. The northeast quarter (x > 136.944 um and y > 205.200 um) is the
notch, which belongs to the inline crypto engine. The inner corner of the L
lies at (136.944, 205.200) um, and the L covers 84,302.7 um2. The block's
outline in its DEF is the polygon through these corners, in order:

.. list-table::
   :header-rows: 1

   * - Corner
     - x (um)
     - y (um)
   * - southwest
     - 0
     - 0
   * - southeast
     - 273.888
     - 0
   * - east end of the lower notch edge
     - 273.888
     - 205.200
   * - inner corner
     - 136.944
     - 205.200
   * - north end of the west notch edge
     - 136.944
     - 410.400
   * - northwest
     - 0
     - 410.400

The partition is 76.626 x 172.800 um, with its pins on its own north edge.
The instances stand as follows in the final DEF (release build):

.. list-table::
   :header-rows: 1

   * - Instance
     - Orientation
     - Lower left (um)
     - Upper right (um)
     - Pin edge faces
   * - ``u_part0``
     - MX
     - 10.800, 226.800
     - 87.426, 399.600
     - south, into the west leg's spine
   * - ``u_part1``
     - R0
     - 10.800, 10.800
     - 87.426, 183.600
     - north
   * - ``u_part2``
     - R0
     - 98.496, 10.800
     - 175.122, 183.600
     - north
   * - ``u_part3``
     - R0
     - 186.192, 10.800
     - 262.818, 183.600
     - north

The partitions keep 10.8 um from the west, south and north die edges and
11.07 um from the east edge, and the two channels between the lower
partitions are 11.07 um wide (layout checks). The spine between the rows is
21.6 um tall under the notch and 43.2 um in the west leg. The top's four
memories stand in one column centred at x = 112.5 um, between the VSS bumps
at x = 100 um and the VDD bumps at x = 125 um. They span x = 104.1 to
120.8 um and are stacked from the inner corner up to y = 311.0 um, all in
R0.

Keep-outs
~~~~~~~~~

- The notch holds nothing of the block. Every routing layer (M1 to M9) and
  the pad layer are blocked over it in the block's database, and no row,
  cell or pin lies there (layout checks).
- Everywhere over the L the block uses every layer, so the chip must not
  route across it. Inside the partitions M1 to M6 belong to the partition.
  The top routes signals on M2 to M7, and over the partitions only on M7,
  vertically. M7 also carries straps of the supply grid, and M8 and M9 carry
  only the supply mesh under the bumps.
- Inside the block, a halo of 1.08 um around each partition instance and
  each top memory, and of 1.08 um (x) by 0.54 um (y) around each memory of
  the partition, is kept free of rows and cells. These halos lie within the
  L and ask nothing of the chip.

Pins
~~~~

Signal pins sit on three edges only: west, south and the east edge of the
lower leg. The north edge of the west leg and both notch edges carry no
pins. The table groups the 515 signal pins by edge and stretch, read from the
final DEF (release build). Every group lies on its planned stretch (layout
checks).

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Stretch (um)
     - Pins
     - Layers
   * - ``lkp_req_*``
     - west, at the spine
     - y 186.636 to 198.928
     - 122
     - 64 on M4, 58 on M6
   * - ``clk``, ``rst_n``, ``ring_rst_n``, ``ring_clk``
     - west, at the spine
     - y 188.944 (``clk``, M6), 209.964, 210.828 and 215.004 (M4)
     - 4
     - M4, M6
   * - ``ring_in_*``, ``ring_out_*``
     - west, beside ``u_part0``
     - y 226.812 to 229.836
     - 36
     - 21 on M4, 15 on M6
   * - ``scan_en``, ``test_mode``, ``mbist_mode``, ``scan_in[15:0]``,
       ``scan_out[25:0]``
     - west, beside ``u_part0``
     - y 226.956 to 233.436
     - 45
     - M4, M6
   * - ``scan_in[25:16]``
     - west, beside ``u_part0``
     - y 396.304 to 399.568
     - 10
     - M4, M6
   * - ``lkp_rsp_*``
     - east of the lower leg
     - y 188.176 to 200.848
     - 42
     - 24 on M4, 18 on M6
   * - ``ins_*``
     - south, at the foot of the first channel
     - x 82.953 to 104.013
     - 126
     - 71 on M3, 55 on M5
   * - ``evict_*``
     - south, at the foot of the second channel
     - x 169.644 to 180.045
     - 130
     - 75 on M3, 55 on M5

Pins on one layer stand at least three tracks apart. The two layers of an
edge interleave, so neighbours on different layers can be closer.

.. list-table::
   :header-rows: 1

   * - Layer
     - Edges
     - Track pitch (um)
     - Closest pins on the layer (um)
     - Pin shape (um)
   * - M3
     - south
     - 0.036
     - 0.108
     - 0.018 x 0.037
   * - M4
     - west, east
     - 0.048
     - 0.144
     - 0.084 x 0.024
   * - M5
     - south
     - 0.048
     - 0.144
     - 0.024 x 0.084
   * - M6
     - west, east
     - 0.064
     - 0.192
     - 0.069 x 0.032

The constraints assume a ``BUFx2_ASAP7_75t_R`` driving every input, the
clocks included, and 4 fF on every output. The port delays below are counted
from the clock arrival at the top's reference register, not from the clock
pin. `Hand-off files`_ gives that arrival and what it asks of the chip.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input and output delay
   * - ``lkp_req_*``
     - ``clk``
     - 380 ps
   * - ``lkp_rsp_*``
     - ``clk``
     - 420 ps
   * - ``ins_*``, ``evict_*``
     - ``clk``
     - 515 ps
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 4.0 ns
   * - ``scan_en``, ``test_mode``, ``mbist_mode``, ``scan_in[24:0]``,
       ``scan_out[24:0]``
     - ``clk``
     - 250 ps
   * - ``scan_in[25]``, ``scan_out[25]``
     - ``ring_clk``
     - 250 ps
   * - ``rst_n``, ``ring_rst_n``
     - own domain, in ``shift`` only
     - 250 ps (asynchronous in ``func`` and ``mbist``)

Every minimum delay is 0.

Power
-----

The block has one supply domain, VDD at 0.7 V and VSS. It is fed from the
chip's bump array on M9. Each rail's bumps lie on a 50 um grid, VSS half a
pitch off VDD in x and y, with 16 um pads. A bump is used only where its
whole pad lies on the L.

.. list-table::
   :header-rows: 1

   * - Rail
     - Bump centres (um)
     - Bumps
   * - VDD
     - every 50 um, at x = 25, 75 and 125 from y = 25 to 375, and at
       x = 175 and 225 from y = 25 to 175
     - 32
   * - VSS
     - every 50 um, at x = 50 and 100 from y = 50 to 400, and at
       x = 150, 200 and 250 from y = 50 to 150
     - 25

Under each pad run three M9 straps and three M8 straps of its rail, 1.6 um
wide and 5.6 um apart, so every pad lands on its own rail's mesh. The block's
supply pins are its M9 straps, 16 for VDD and 15 for VSS. The sixteenth VDD
strap, at x = 269.4 um along the east edge of the lower leg, lies under no
pad. Below them, M7 straps at a 5.4 um pitch cover the whole L and drop onto
the partitions' M6 supply pins. Sign-off feeds each bump at nine points on
the M9 straps under its pad (288 points for VDD, 225 for VSS).

The static drop of 3% is shared as 0.5% inside a partition and 2.5% in the
top, because the drops of the two levels add. The power below is that of the
sign-off workload (bench ``test=workload``) at the typical corner. The top's
figure is the whole block, with each partition counted at its own run's
37.27 mW.

.. list-table::
   :header-rows: 1

   * - Level
     - Power (mW)
     - Of which memories and partitions (mW)
     - Current at 0.7 V (mA)
     - Worst VDD drop
     - Worst VSS drop
     - Share
   * - ``pfc_part``, each instance (partition sign-off)
     - 37.27
     - 34.62
     - 53.2
     - 0.41% (2.85 mV) at ``u_ref.u_macro``
     - 0.38% (2.68 mV) at ``u_ref.u_macro``
     - 0.5%
   * - ``pfc_top``, whole block (top sign-off)
     - 184.20
     - 173.77
     - 263.1
     - 1.58% (11.1 mV) inside ``u_part0``, at (49.113, 312.843) um
     - 1.73% (12.1 mV) inside ``u_part3``, at (224.505, 97.173) um
     - 2.5%

The currents are the power divided by 0.7 V. Added, the two levels' worst
points give 1.99% on VDD and 2.11% on VSS, within 3%. The chip must
therefore supply:

- 0.7 V at the bumps. Sign-off takes the bumps as ideal sources, so the
  drop in the package and the chip's own grid above the bumps is outside
  the 3%.
- About 263 mA at the typical corner on the workload, a mean of 8.2 mA per
  VDD bump and 10.5 mA per VSS bump.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Pin
     - Registers
   * - ``clk``
     - 941 ps (1.0625 GHz)
     - west edge, y 188.944 um, M6
     - the partitions and all of the top but the ring node
   * - ``ring_clk``
     - 8.0 ns (125 MHz)
     - west edge, y 215.004 um, M4
     - the ring node and its half of the handshake

``ring_clk`` is asynchronous to ``clk``. Ring accesses cross into the core
as a request toggle with held address, write flag and data, and the core
answers with an acknowledge toggle with held read data and error flag. Each
toggle enters the other domain through a four-stage synchronizer, which
equals the three synchronizer flops and the distribution register of the
reset path, so a reset from the other domain always acts no later than a
toggle that it caused. The held fields are captured only after their toggle
has passed the synchronizer. The crossings are bounded as given under
`Modes`_. In ``shift`` both clocks come from the tester at 10 ns, in phase.

Each level's sign-off measures its own registers from its own clock pin. The
table gives the mean arrival over the registers at each corner, the skew of
the level's registers and the worst clock slew at a register clock pin,
which sign-off measures at the typical corner against 60 ps.

.. csv-table::
   :header: "Level, clock", "Mean arrival SS (ps)", "TT (ps)", "FF (ps)", "Skew (ps)", "Clock slew, TT (ps)"

   "``pfc_part``, ``clk`` (partition sign-off)", 196.5, 139.4, 106.9, 12.3, 25.9
   "``pfc_top``, ``clk``, top registers only (top sign-off)", 387.1, 275.5, 211.7, 38.7, 25.0
   "``pfc_top``, ``ring_clk`` (top sign-off)", 81.5, 56.8, 42.6, not given, not given

Sign-off gives one skew and one slew for each level, not one for each clock.
At the top the slew is taken over all 4,861 register clock pins, the ring
node's included.

The top's tree balances each partition's ``clk`` pin to the insertion delay
in the partition's timing view, so the partition's registers land with the
top's. The clock tree check measures the insertion delay of ``clk`` flat over
both levels on the final layouts, from the ``clk`` pin to the 10,341 register
and 30 memory clock pins of the top and its four instances. A pin's figure is
its rising arrival midway between the early and the late one.

.. csv-table::
   :header: "Clock, corner", "Shortest insertion (ps)", "Mean (ps)", "Longest (ps)", "Skew (ps)", "Skew over registers alone (ps)"

   "``clk``, SS", 363.6, 375.1, 420.6, 57.0, 43.5
   "``clk``, FF", 197.5, 205.7, 235.3, 37.7, 31.1

The shortest insertion is at a register of ``u_part1`` and the longest at the
read clock of ``u_evict_queue.u_mem.u_macro_high``. The specification's clock
tree section gives the figures of each instance. At FF the mean of each
partition's registers comes 4.0 to 6.2 ps after the earliest top register
that feeds it, against the 30 ps that the partition's port budgets allow.

The check measures ``clk`` only. The 68 clock pins on ``ring_clk`` are not
counted, so no insertion delay or skew is given for ``ring_clk`` beyond the
sign-off's mean arrivals above.

Resets
------

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Both
are active low and asynchronous at the pins. Inside, each pin passes a
three-flop synchronizer in each domain and a distribution register, and
every flop resets synchronously on it, so both clocks must run while a reset
is low. The sequence at start-up is:

#. Start both clocks.
#. Hold ``rst_n`` and ``ring_rst_n`` low for at least 40 ns (five
   ``ring_clk`` periods), so that each reaches both domains through their
   synchronizers. They may fall and rise in any order.
#. After ``rst_n`` rises, the partitions clear all 256 sets, and then
   ``lkp_req_ready`` and ``ins_ready`` rise. The ports opened 264 core
   cycles after the release (four-state check). ``STATUS`` bit 0 is high
   while the clear runs.
#. Write the hash seed and the sweep interval over the ring before traffic.
   A write of ``SEED_LO`` or ``SEED_HI`` flushes the cache, which clears the
   sets again.

Every port's ready and valid is held low while the logic behind it is in
reset, and the first request after a reset ends is accepted normally.

A reset of one domain alone does this:

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - Every core register and the cache are cleared, and the configuration
       registers return to their reset values (seed 0xFFFFFFFF,
       ``SWEEP_INTERVAL`` 0x0040, ``MBIST_CTRL`` 0x0002). The core ports
       close. The ring node keeps passing packets for other nodes and
       answers every access to itself, and the one in progress, with the
       error bit set, so a read never returns cleared data as valid.
   * - ``ring_rst_n`` alone
     - The ring node is cleared and its ports close. The configuration, the
       cache, the eviction queue and the counters stay. A register write that
       reached the core before the reset is done once, and one that had not
       is not done at all.

Because the handshake is held in reset on both sides while either domain
is, neither side sees a false toggle when the other leaves reset. The
testbench asserts each reset alone, at 40 ns, in every cycle of a ring
transfer and in mid-traffic (``test=resets``, two seeds, both sign-offs).

Modes
-----

The test pins are static. They select the three modes that sign-off times.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - ``mbist_mode``
     - Clocks
   * - ``func``
     - 0
     - 0
     - 0
     - ``clk`` 941 ps, ``ring_clk`` 8.0 ns
   * - ``mbist``
     - 0
     - 0
     - 1
     - ``clk`` 941 ps, ``ring_clk`` 8.0 ns
   * - ``shift``
     - 1
     - 1
     - free
     - both 10 ns from the tester, in phase

The modes are entered as follows.

- For ``func``, all three pins are held low and both resets are applied as
  above.
- For ``mbist``, ``mbist_mode`` may rise only while no lookup, insert or
  ring access is in flight. The outcome of an operation in flight when it
  rises is undefined. The lookup, insert and eviction handshakes then stay
  closed. When ``mbist_mode`` falls, the core clears the partitions, the
  stash and the eviction queue before it opens the ports again (interface
  note, section "Memory BIST", gives what the clear keeps). Flows and
  records held before the march are lost.
- For ``shift``, ``test_mode`` rises before the first tester clock and
  holds every clock gate open, and ``scan_en`` selects shifting. Capture
  with ``scan_en`` low and ``test_mode`` high is not a mode of its own and
  is not timed. The chains leave every register at an arbitrary value, so
  both resets must be applied before functional use.

Every mode closed at both levels and flat. The worst slacks, setup at SS and
hold at FF, in ps:

.. csv-table::
   :header: "Mode", "``pfc_part`` setup", "``pfc_part`` hold", "``pfc_top`` setup", "``pfc_top`` hold", "Flat setup", "Flat hold"

   ``func``, +83.1, +12.7, +17.9, +10.6, +24.6, +10.8
   ``mbist``, +83.1, +12.7, +17.9, +10.6, +24.6, +10.8
   ``shift``, "+9,073.4", +12.7, "+5,389.3", +9.6, "+5,383.2", +9.5

The level figures are those of the partition and top sign-offs, where the top
times the partitions through their Liberty views. The flat columns time both
levels' netlists together (flat timing run).

There is no false or multicycle path inside ``clk`` in any mode, and the
partition has no exception beyond its case analysis. The top's exceptions
are these:

.. list-table::
   :header-rows: 1

   * - Exception
     - Modes
     - Paths
     - Reason
   * - ``set_case_analysis`` on ``scan_en``, ``test_mode``, ``mbist_mode``
     - all three
     - the test pins of both levels
     - Selects the mode.
   * - ``set_max_delay 941 -ignore_clock_latency``
     - ``func``, ``mbist``
     - ring node request toggle, write flag, address and data to the core's
       first synchronizer stage and field registers
     - The clocks are asynchronous. One core period leaves three of the
       four core cycles between the toggle's first stage and the capture of
       the fields.
   * - ``set_max_delay 941 -ignore_clock_latency``
     - ``func``, ``mbist``
     - core acknowledge toggle, error flag and read data to the ring node's
       first synchronizer stage, error bit and data register
     - The clocks are asynchronous. Nearly four ring cycles of margin
       remain.
   * - ``set_max_delay 941 -ignore_clock_latency``
     - ``func``, ``mbist``
     - ``rst_n`` and ``ring_rst_n`` to the first stages of the four reset
       synchronizers
     - The pins are asynchronous. The bound keeps both domains' captures of
       one reset edge inside the margin of the four-stage handshake.
   * - ``set_false_path -hold`` on the same three groups
     - ``func``, ``mbist``
     - as above
     - No fixed edge exists between the clocks, and the synchronizers
       absorb a capture one cycle late.

``shift`` has no exception but its case analysis. Its resets are timed as
ordinary inputs, since the tester drives them with its clock. Over its modes
the partition sign-off counts 8 exceptions, its case settings, and no
excepted endpoint. The top sign-off counts 14 exceptions and 224 excepted
endpoints. Beside its case settings, the top holds only the six crossing
exceptions above (three bounds and their hold false paths), none on ``clk``
to ``clk`` or through the BIST controller, collars or memories (exception
check).

MBIST from the ring
-------------------

The controller in the top runs March C- on all 24 memories at once at the
core clock. A ring packet is three 16-bit words: header, address and data.
The header of a write to the block is 0x5080 and of a read 0x5000, for the
default node number 5. The answer returns the packet with bit 6 set, bit 5
set on an error and, for a read, the register's value in the data word.

.. list-table::
   :header-rows: 1

   * - Step
     - Access
     - Expect
   * - 1
     - raise ``mbist_mode`` with nothing in flight
     - ``STATUS`` (0x01) bit 4 high
   * - 2
     - write ``MBIST_CTRL`` (0x05) = 0x0003
     - clears the 24 fail bits and starts the march with the solid and the
       checkerboard backgrounds (0x0001 runs the solid one only)
   * - 3
     - read ``STATUS`` until bit 2 (done) is high
     - bit 1 (busy) high while the march runs
   * - 4
     - read ``MBIST_FAIL_LO`` (0x06) and ``MBIST_FAIL_HI`` (0x07)
     - 0 and 0 on a clean march, and ``STATUS`` bit 3 shows any fail
   * - 5
     - read ``MBIST_CYCLES`` (0x0C)
     - 5,125
   * - 6
     - lower ``mbist_mode``
     - the ports reopen after the clear

A start is ignored unless ``mbist_mode`` is high and no march runs. The
testbench counts 5,297 cycles from the start's header to the read of
``STATUS`` that shows done, its ring polling included, against a limit of
20,000 (bench ``test=mbist``, both sign-offs).

Fail bit ``5p + w`` is way ``w`` of partition ``u_part<p>`` and bit
``5p + 4`` its reference-bit memory. ``MBIST_FAIL_LO`` holds bits 15:0 and
``MBIST_FAIL_HI`` bits 23:16 in its bits 7:0.

.. list-table::
   :header-rows: 1

   * - Fail bits
     - Register bits
     - Memories
     - Macro
   * - 0 to 3, 4
     - LO 3:0, LO 4
     - ``u_part0``: ``g_way[0..3].u_mem.u_macro``, ``u_ref.u_macro``
     - ``fakeram_256x128``, ``fakeregfile_32x46``
   * - 5 to 8, 9
     - LO 8:5, LO 9
     - ``u_part1``: ways 0 to 3, reference bits
     - as above
   * - 10 to 13, 14
     - LO 13:10, LO 14
     - ``u_part2``: ways 0 to 3, reference bits
     - as above
   * - 15 to 18, 19
     - LO 15 and HI 2:0, HI 3
     - ``u_part3``: ways 0 to 3, reference bits
     - as above
   * - 20, 21
     - HI 4, HI 5
     - ``u_stash.u_mem.u_macro_low``, ``u_stash.u_mem.u_macro_high``
     - ``fakeram7_128x64``
   * - 22, 23
     - HI 6, HI 7
     - ``u_evict_queue.u_mem.u_macro_low``, ``u_evict_queue.u_mem.u_macro_high``
     - ``fakeregfile_64x64``

Scan
----

The block has 26 chains, each with its own ``scan_in`` and ``scan_out`` pin
on the west edge, and one ``scan_en``. Each chain stays inside one level and
one clock domain. The shift mode clocks both domains at 10 ns (100 MHz), in
phase. The lengths are those of the stitch reports
(``build/pfc_part/scan_stitch/chains.rpt`` for each instance and
``build/pfc_top/scan_stitch/chains.rpt``), and every chain returned its
pattern after exactly that many clocks (scan shift run).

.. list-table::
   :header-rows: 1

   * - Chains
     - Level
     - Clock
     - Flops per chain
   * - ``4p`` to ``4p + 3``, for ``u_part<p>``
     - partition instance ``p``
     - ``clk``
     - 347, 347, 347, 346
   * - 16 to 23
     - top
     - ``clk``
     - 533
   * - 24
     - top
     - ``clk``
     - 526
   * - 25
     - top, ring node
     - ``ring_clk``
     - 65

That is 10,403 scan flops. The first stages of the six synchronizers (four
for the resets, two for the handshake toggles) are plain flops and stay off
the chains. A full load of the longest chain takes 533 shift clocks, 5.33 us
at 100 MHz.

Hand-off files
--------------

``make signoff`` builds both levels from a clean checkout to GDS and signs
them off, and ``make handoff`` then writes the hand-off from the final
databases into ``build/handoff/``. Both need the sign-off command and the
tools listed in the Tools note. Nothing under ``build/`` is committed.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``LEVEL/LEVEL.odb``, ``LEVEL/LEVEL.def``
     - routed database and DEF
   * - ``LEVEL/LEVEL.gds``
     - GDS with the kit's cells merged. The memories stay empty cells of
       their own names, and the top holds the partition's GDS
   * - ``LEVEL/LEVEL.v``
     - final netlist, without taps and fill
   * - ``LEVEL/LEVEL.lef``
     - abstract of the routed layout (see below for the top's)
   * - ``LEVEL/LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - timing views, each written in a session with its own corner's
       libraries alone and from an SDC without port drivers. The
       partition's are those that the top was routed and signed off on. The
       top's time through the partition's view of the same corner
   * - ``LEVEL/LEVEL.spef``
     - parasitics. The flow has one extraction corner (the kit's
       ``rcx_patterns.rules``), so each level has one SPEF, which serves
       every timing corner
   * - ``LEVEL/LEVEL_func.sdc``, ``LEVEL_mbist.sdc``, ``LEVEL_shift.sdc``
     - one SDC per mode, written by the timer after it read the mode's
       constraints on the final netlist, so it sources no script and names no
       path of this machine
   * - ``pfc_part/budgets_SS.rpt``, ``pfc_part/budgets_FF.rpt``
     - the port budgets of ``u_part0`` to ``u_part3`` as the routed top gives
       them, checked against ``pfc_part_func.sdc``
   * - ``checks/``
     - the read-back reports of the views (``views_LEVEL_CORNER.rpt``), the
       top's abstract check and the wrapper comparison
   * - ``MANIFEST.csv``
     - every file with its level, kind, corner or mode, commit, whether the
       tree was clean, size and SHA-256

The same target then hands off the 1.125 GHz grade into
``build/fast/handoff/``, with the same files made from the grade's
constraints at 888 ps. Its ``checks/abstract_pins.rpt`` compares the grade's
top abstract with release 1.1's, and the target fails unless every pin,
supplies included, has the same direction, use, layers and rectangles, so
that either grade drops into the same place on the chip. ``make GRADE=fast
handoff`` hands off the grade alone, and ``make abstract-pins`` repeats the
comparison.

The release run wrote 34 files and the manifest at 5376f82, from a clean tree
(hand-off). Sizes are in bytes:

.. csv-table::
   :header: "File", "Bytes", "SHA-256"

   ``checks/abstract_pfc_top.rpt``, "595", ``dfe12c6ade7e98f32d39466dc13dd6c56605213bb1473d1514c024c6a03c9f71``
   ``checks/views_pfc_part_FF.rpt``, "432", ``92af16cc6897a3dbc59d6d2e1073c2b6608b62bd4bf820d9ed499867a040630b``
   ``checks/views_pfc_part_SS.rpt``, "432", ``357704ad3279f8888c203433765278540777f5c459aa5d67640680e12c8d8775``
   ``checks/views_pfc_part_TT.rpt``, "432", ``a37f5686958459c683586721b19e51ca4f892b5bb6ded28a4a48007453fa3f4d``
   ``checks/views_pfc_top_FF.rpt``, "442", ``3904d005f5f7864b1136fb8d405c65c93fde46f1193852944ed6ccf9436c46a0``
   ``checks/views_pfc_top_SS.rpt``, "442", ``4dce4494202ca2ea8c6f35139b87c9b6ba8709eb968386c808204a1eb63af8f0``
   ``checks/views_pfc_top_TT.rpt``, "442", ``aa75ddeb502e1f2cd01e8a194306561dcaf1d1673893f690345815c666ce70ea``
   ``checks/wrapper_pfc_top.rpt``, "7,416", ``45a091ba0e613f5e7deb7525e1d3e6af22562b48ab53199cf838a8a1421111e0``
   ``pfc_part/budgets_FF.rpt``, "7,669", ``3949b9c48cd57e9d1c4b6dddab32771ad08c7971df4948ac7a3c991163c9b87c``
   ``pfc_part/budgets_SS.rpt``, "7,669", ``dcee94f6f7a90cc6145ae8fe9275c7f470b73f57e774c5e35094f861c1732363``
   ``pfc_part/pfc_part.def``, "22,396,494", ``33d3119179ad3857fed17e850db4362b8fc3f2f4d1154f3f93caf11dbf4339ee``
   ``pfc_part/pfc_part.gds``, "21,408,638", ``47af0244280e26bd34f2d365c6cc234d81302333dc73bc3ed9c4dbe640faa5be``
   ``pfc_part/pfc_part.lef``, "74,694", ``2173ec7195147e4d268cc46bcfd7f92ed5c6504a3e070febf9907876e5f0ef64``
   ``pfc_part/pfc_part.odb``, "50,745,338", ``750505f3726d7fc1e9bfe90312486cd860530ad6d59364c87416526729de2309``
   ``pfc_part/pfc_part.spef``, "12,828,869", ``de2bc4e2ff566979b3bb18df8ea860ca32c9e516a47aa15c5b47642cd75df61d``
   ``pfc_part/pfc_part.v``, "710,275", ``45a2974aec4ecd99fd9e913eeca3e6245e6bfe26682b1b555aef3e1516923288``
   ``pfc_part/pfc_part_FF.lib``, "1,121,222", ``6f0c3963963ed9f0cc7f1f479432ac85eaa037e8ff1e73302487cbb73ca38ba1``
   ``pfc_part/pfc_part_SS.lib``, "1,132,552", ``3937286f6a4aa71c741a00b98cf874356954fbc35344b797442e0ef0c3285278``
   ``pfc_part/pfc_part_TT.lib``, "1,106,609", ``8420ca5c19bec0f05d30b56d5c64375df10b8f1fd2651e0ed913e1f15817674d``
   ``pfc_part/pfc_part_func.sdc``, "192,458", ``b94af8ad0f5046a3f7b252f49e47e80c119aaf833c856fb3a865c1c0bf42b270``
   ``pfc_part/pfc_part_mbist.sdc``, "192,458", ``61d98644a51d6f56e0050d9ba1e1077798fb2d378a4e9ee814c73a6a0691ff3f``
   ``pfc_part/pfc_part_shift.sdc``, "192,415", ``282ed7204c269c03f9a02ff0de74ae6c88617d0a54602cfcc53c6a72c74c8f70``
   ``pfc_top/pfc_top.def``, "106,573,630", ``e52491c953480b2f8abf8c605cdb02f6f1b98cc2b6d56d879e404cb47789abdb``
   ``pfc_top/pfc_top.gds``, "121,513,482", ``4b096f29c2f2751e71c6b3bcf865456d9cb981eb43708772d9a085934f318f8e``
   ``pfc_top/pfc_top.lef``, "82,905", ``b77188375b1bab37063ccd30653857a600d045b234247ea2526b3549669e0d44``
   ``pfc_top/pfc_top.odb``, "248,008,606", ``9f42ea89bdab89215398aa89f548477547b9c4a534f776e191b6f35d013ec323``
   ``pfc_top/pfc_top.spef``, "54,051,266", ``82e7a4bdfc81539069853da39909982a8bd8c9f7c94caec068960c5c3ad985df``
   ``pfc_top/pfc_top.v``, "3,662,744", ``348a4fa1810503a36dcb48ed112588254ad0d0f8738afbed7e6ddc3e2170662a``
   ``pfc_top/pfc_top_FF.lib``, "1,397,077", ``95cee19cf0d0243b6e543b3df2ce8281408de1c48366daf7af83df323bc7dd95``
   ``pfc_top/pfc_top_SS.lib``, "1,394,499", ``4335de72f3b33e2b13548e598088cca2094610d2c15300503bce3b6babb2b32a``
   ``pfc_top/pfc_top_TT.lib``, "1,377,196", ``19f4e559f446ea8836bc0e27e5aeb498a3ee8b59e6e0abc20c3491ace3415ce8``
   ``pfc_top/pfc_top_func.sdc``, "239,751", ``23bc33a596026d7b1412e4e31d7ae448223b4e767f8f89123ac1c1370a481b33``
   ``pfc_top/pfc_top_mbist.sdc``, "239,751", ``b0b8f16e6b09d715e49836f9af8b5e0664fc781c2174e01c2fd05c3b5182a835``
   ``pfc_top/pfc_top_shift.sdc``, "224,583", ``8070c7ce986ffc4fdc93783b85bd18a23bb8906a70667153f2335ef98b9e065d``

Every SDC sources nothing, names no path of the machine and reads back on its
level's final database with every object matched. The views of each level
link at SS, TT and FF with every pin matched, the partition's in the top's
final netlist (444 of 444 pins) and the top's in a wrapper that brings out
every port (515 of 515). Every port budget of every instance holds at SS and
FF.

The top's abstract gives the bounding box, 273.888 x 410.400 um, as its
outline. The kit's technology LEF has no OVERLAP layer, so the L cannot be
described by the LEF's own construct for a non-rectangular block. The notch
(x 136.944 to 273.888 um, y 205.2 to 410.4 um) is closed instead by an
obstruction on each of the 10 routing layers (M1 to M9 and Pad) and 10 cut
layers (V0 to V9). Every routing layer is also obstructed over the whole box,
so the chip routes nothing over the block. The abstract check passed its six
items: the outline, the notch closed on 20 of 20 layers, 515 of 515 pins on
their planned edges, stretches and layers, none on the notch or its edges,
the supply on M9 only, and three straps under each of the 32 VDD and 25 VSS
pads.

The hand-off also times a wrapper around the top's Liberty view at SS and FF
with the top's functional clocks, drivers, loads and port delays, and
compares it with the top's sign-off on the same DEF. The top's port budgets
count from the clock arrival at its reference register, the register nearest
the mean arrival of its registers, while the view counts from its clock pin.
That arrival is:

.. csv-table::
   :header: "Clock", "SS, early to late (ps)", "FF, early to late (ps)"

   ``clk``, 355.0 to 407.8, 194.2 to 221.4
   ``ring_clk``, 76.0 to 89.2, 39.8 to 46.3

Timed from its clock pin, the view therefore sees the inputs too early and
the outputs too late by that arrival. The comparison gives the worst slack
over all ports both ways, and in parentheses the difference from sign-off,
in ps:

.. csv-table::
   :header: "Corner", "Paths", "Check", "Sign-off", "View, from its clock pin", "View, from the reference register"

   SS, port to register, setup, 17.9, 416.7 (+398.8), 8.9 (-9.0)
   SS, port to register, hold, 43.7, -305.3 (-349.0), 44.4 (+0.7)
   SS, register to port, setup, 54.3, -344.8 (-399.1), 10.2 (-44.1)
   SS, register to port, hold, 89.0, 166.9 (+77.9), 77.7 (-11.3)
   FF, port to register, setup, 172.7, 402.9 (+230.2), 181.5 (+8.8)
   FF, port to register, hold, 15.5, -169.2 (-184.7), 16.2 (+0.7)
   FF, register to port, setup, 201.8, -11.8 (-213.6), 182.4 (-19.4)
   FF, register to port, hold, 42.0, 82.7 (+40.7), 36.4 (-5.6)

With the arrival taken out, the view comes within 1 ps of sign-off on input
hold and within 9 ps on input setup (9.0 ps pessimistic at SS, 8.8 ps
optimistic at FF). It is 6 to 44 ps pessimistic on outputs. A chip that
times the view from the block's ``clk`` pin with the port delays under
`Pins`_ must account for that arrival, for example by delivering ``clk`` to
the pin 355 to 408 ps (SS) and 194 to 221 ps (FF) ahead of its own
registers. Otherwise the outputs miss by up to 345 ps at SS. The ring ports
need the same for ``ring_clk``.

The view carries no bound on ``rst_n`` and ``ring_rst_n``, because the model
writer leaves out exceptions that end on registers inside the top. The
reset pins' ``set_max_delay`` is carried by the mode SDCs instead.

Known risks
-----------

.. list-table::
   :header-rows: 1

   * - Risk
     - Covered by
     - Figure
   * - The notch puts ``u_part0`` up the west leg, far from the stash and the
       eviction queue, and a lookup must still answer within 12 cycles.
     - Bench ``test=distinct``, with lookups sent to every partition in
       turn, ``u_part0`` included. Flat timing across both levels, and the
       port budgets of every instance, on the routed layouts.
     - ``lookup_latency_cycles`` 10 at both sign-offs. Flat ``func`` setup
       +24.6 ps at SS and hold +10.8 ps at FF, every budget held at SS and
       FF (flat timing run).
   * - The shared BIST controller must reach all sixteen way memories
       through the collars on the crowded channels.
     - Bench ``test=mbist`` (24 clean bits) and ``test=mbist_fault``, in
       which every model of ``fakeram_256x128`` reads bit 3 stuck at 1
       beside a fault in another kind of memory, and the fail bits must
       equal exactly the faulty memories. ``mbist`` mode signed off at the
       core clock at both levels and flat. ``make readpath`` (every read pin
       on one flop D pin).
     - All 16 way bits set with the fault and none without, at both
       sign-offs, and 5,125 march cycles. ``mbist`` slacks as in the table
       under `Modes`_. 558 partition and 256 top read pins, each on one flop
       D pin (flat timing run).
   * - The sweep-versus-insert check on a set is fixed to one cycle, and a
       wrong victim evicts a live flow.
     - Bench ``test=races``, which looks up the way about to be chosen at
       each offset from 4 cycles before to 12 cycles after an insert, and
       ``test=ring``, which runs the hand at full speed and then one turn at
       an interval of 4 with a cold victim required in one set of every row
       of every partition. Bench ``test=random`` runs the hand at intervals
       of 0 to 3 cycles over crowded sets. The sweep race at the end of
       ``test=races`` times the hand's clear of the insert's own row, and of
       the rows beside it, at each offset from 4 edges before the set's read
       to 8 after it, and checks every record against the bench's table of
       reference bits. The partition's assertion ``a_insert_set_held``.
     - All pass at both sign-offs. ``test=ring`` caught the partition's
       control mutant 95 (a stuck row bit of the hand) with 71 of 128
       records (partition sign-off). The sweep race, added to
       ``test=races`` after release 1.0, passes the bench check at both
       levels. It fails on a clear lost at the read edge and on a clear
       merged into the row below, which all other runs pass, as the run
       record on sweep clears against the victim choice gives.

For the third risk, both sides of the merge are now checked at every offset
from 4 edges before the set's read to 8 after it, but only in ``u_part0``.
A clear held back by a lookup's hit update, rather than by the insert's own
write, is not timed against a choice. The release run's sign-off ran the
bench before this case was added.

Estimates and unchecked items
-----------------------------

- The four memory views are typical only (218 ps clock to output, 50 ps
  setup and hold) and carry a 10% derate at every corner. Every timing,
  power and drop figure that involves them is an estimate.
- Memory power is what their Liberty and the planning figures give. The
  power and drop above are taken at the typical corner, without glitch
  power. Worst-case power, dynamic drop and electromigration are not
  analysed.
- The DRC deck samples windows of each die, 36 of 144 in the partition and
  236 of 1,176 in the top, so markers may lie in windows that were not
  drawn. Markers in rules that the kit's stock blocks break too are not
  judged (14,461 markers in 11 rules in the partition, 246,502 in 16 rules
  in the top).
- The memories have no layout. They stand in the GDS as empty cells, and LVS
  traces the metal to their LEF pins. The kit has no LVS deck, so no device
  is extracted.
- The top's check of the netlist against the RTL is not a full proof: 44 of
  16,349 compare points, in the ingress registers, rest on 20,000 random
  cycles.
- The clock tree check measures ``clk`` only, not ``ring_clk``.
- The wrapper comparison judges each pin group to 5 ps, not each port. Where
  sign-off lists another path at the endpoint of a group's worst input
  path, the top's own timing on sign-off's parasitics stands in for it.
- Scan capture is not timed, and no automatic test patterns are delivered.
- The open items of sign-off stand in ``signoff/pending``, which is empty.

Runs behind the figures
-----------------------

Every figure comes from the release run. A fresh clone of commit 5376f82,
with an empty build folder, ran ``make signoff SIGNOFF_FLAGS=--release``
(38 min 54 s, exit 0) and then ``make handoff`` (54 s, exit 0). ``make
signoff`` ran every step of the table but the last, in this order. Both
sign-off reports say ``release: true`` and list nothing as not run, and the
run record "Release 1.0" gives the verdicts.

.. csv-table::
   :header: "Label", "Command"

   release build, ``make route-pfc_part views-pfc_part gds-pfc_part route-pfc_top gds-pfc_top``
   partition sign-off, ``signoff run signoff/pfc_part.toml -j 8 --release``
   top sign-off, ``signoff run signoff/pfc_top.toml -j 8 --release``
   layout checks, ``make check-pfc_part check-final-pfc_part check-final-pfc_top``
   scan shift run, ``make scan-pfc_part scan-pfc_top``
   flat timing run, ``make flat budgets readpath``
   exception check, ``make mbist-exceptions``
   clock tree check, ``make clock-tree``
   four-state check, ``make xcheck``
   hand-off, "``make handoff``, after ``make signoff``"
