Pangani-FC integration notes
============================

Pangani-FC is delivered to the chip as one hardened block, ``pfc_top``, on
the ASAP7 kit. The block is an L that holds four instances of the hardened
partition ``pfc_part`` and the top's own logic and memories. It runs on a
941 ps core clock and a 125 MHz register ring clock and takes one 0.7 V
supply from bumps on M9. Ports, registers and ordering rules are specified in
the Pangani-FC interface note, and the constraints are explained in the
Pangani-FC timing constraints note. Each figure below names its run by a
label from the table in `Runs behind the figures`_, which gives the command
and the commit.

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
The instances stand as follows (rebuild):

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
partitions are 11.07 um wide. The spine between the rows is 21.6 um tall
under the notch and 43.2 um in the west leg. The top's four memories stand in
one column at x = 104.1 to 120.8 um, stacked from the inner corner up to
y = 311.0 um, all in R0.

Keep-outs
~~~~~~~~~

- The notch holds nothing of the block. Every routing layer (M1 to M9) and
  the pad layer are blocked over it in the block's database, and no row,
  cell or pin lies there.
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
pins. The table groups the 515 signal pins of the rebuilt top by edge and
stretch, read from its final DEF.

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
from the mean clock arrival at the top's own registers, not from the clock
pin, so the chip must add the block's insertion delay (see `Clocks`_) when it
budgets the paths on its side.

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
supply pins are these M9 straps, 15 for each rail. Below them, M7 straps at
a 5.4 um pitch cover the whole L and drop onto the partitions' M6 supply
pins. Sign-off feeds each bump at nine points on the M9 straps under its
pad.

The static drop of 3% is shared as 0.5% inside a partition and 2.5% in the
top, because the drops of the two levels add. The power below is that of the
sign-off workload (bench ``test=workload``) at the typical corner. The top's
figure is the whole block, with each partition counted at its own run's
power.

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
     - 184.23
     - 173.77
     - 263.2
     - 1.58% (11.1 mV) at ``u_part0``
     - 2.45% (17.2 mV) at ``u_evict_queue.u_mem.u_macro_low``
     - 2.5%

The currents are the power divided by 0.7 V. Added, the two levels' worst
points give 1.99% on VDD and 2.83% on VSS, within 3%.

The chip must therefore supply:

- 0.7 V at the bumps. Sign-off takes the bumps as ideal sources, so the
  drop in the package and the chip's own grid above the bumps is outside
  the 3%.
- About 263 mA at the typical corner on the workload, a mean of 8.2 mA per
  VDD bump and 10.5 mA per VSS bump.
- The 32 VDD and 25 VSS bumps above, on the 50 um grids.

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
has passed the synchronizer. The crossings are bounded at 941 ps of wire and
logic delay (see `Modes`_). In ``shift`` both clocks come from the tester at
10 ns, in phase.

Each level's sign-off measures its own registers from its own clock pin. The
figures below are those arrivals (means over the registers), the skew of the
level's registers and the worst clock slew at a register clock pin, which
sign-off measures at the typical corner against 60 ps.

.. list-table::
   :header-rows: 1

   * - Level, clock
     - Mean arrival SS (ps)
     - TT (ps)
     - FF (ps)
     - Skew (ps)
     - Clock slew, TT (ps)
   * - ``pfc_part``, ``clk`` (partition sign-off)
     - 197.2
     - 139.6
     - 106.7
     - 13.4
     - 24.4
   * - ``pfc_top``, ``clk``, top registers only (top sign-off)
     - 382.9
     - 270.2
     - 205.9
     - 17.9
     - 25.8
   * - ``pfc_top``, ``ring_clk`` (top sign-off)
     - 86.7
     - 60.2
     - 44.9
     -
     -

The top's tree balances each partition's clk pin to the insertion delay in
the partition's timing view, so the partition's registers land with the
top's. The insertion delay and skew over both levels, from the ``clk`` pin
to every register and memory clock pin of the top and of each instance, are
measured on the final layouts by ``make clock-tree``:

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Shortest insertion (ps)
     - Mean (ps)
     - Longest (ps)
     - Skew (ps)
   * - ``clk``, SS
     - **to be filled from** ``make clock-tree``
     - **to be filled from** ``make clock-tree``
     - **to be filled from** ``make clock-tree``
     - **to be filled from** ``make clock-tree``
   * - ``clk``, FF
     - **to be filled from** ``make clock-tree``
     - **to be filled from** ``make clock-tree``
     - **to be filled from** ``make clock-tree``
     - **to be filled from** ``make clock-tree``
   * - ``ring_clk``, SS
     - **to be filled from** ``make clock-tree``
     - **to be filled from** ``make clock-tree``
     - **to be filled from** ``make clock-tree``
     - **to be filled from** ``make clock-tree``
   * - ``ring_clk``, FF
     - **to be filled from** ``make clock-tree``
     - **to be filled from** ``make clock-tree``
     - **to be filled from** ``make clock-tree``
     - **to be filled from** ``make clock-tree``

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
   ``lkp_req_ready`` and ``ins_ready`` rise. The four-state reset check saw
   the ports open 264 core cycles after the release (four-state check).
   ``STATUS`` bit 0 is high while the clear runs.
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
  stash and the eviction queue as after a reset, keeping the fail bits and
  the configuration, before it opens the ports again. Flows and records
  held before the march are lost.
- For ``shift``, ``test_mode`` rises before the first tester clock and
  holds every clock gate open, and ``scan_en`` selects shifting. Capture
  with ``scan_en`` low and ``test_mode`` high is not a mode of its own and
  is not timed. The chains leave every register at an arbitrary value, so
  both resets must be applied before functional use.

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
ordinary inputs, since the tester drives them with its clock. The top
sign-off counts 14 exceptions and 224 excepted endpoints over its modes.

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
march takes 5,125 core cycles with both backgrounds (``MBIST_CYCLES``), and
the testbench counts 5,297 cycles from the start's header to the read of
``STATUS`` that shows done, its ring polling included (bench ``test=mbist``,
both sign-offs). The limit is 20,000.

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
``build/pfc_top/scan_stitch/chains.rpt``), and the scan shift run returned
every pattern after exactly that many clocks (scan shift run).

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

``make signoff`` rebuilds both levels from a clean checkout to GDS and signs
them off, and ``make handoff`` then writes, for each level, one folder
``build/handoff/LEVEL/`` from the final databases. Both need the sign-off
command and the tools listed in the Tools note. Nothing under ``build/`` is
committed.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``LEVEL.odb``, ``LEVEL.def``
     - routed database and DEF
   * - ``LEVEL.gds``
     - GDS with the kit's cells merged. The memories stay empty cells of
       their own names, and the top holds the partition's GDS
   * - ``LEVEL.v``
     - final netlist
   * - ``LEVEL.lef``
     - abstract. The top's gives the L as its outline with the notch blocked
       on every layer, its pins on the edges above and its supply pins on
       M9
   * - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - timing views, each written in a session with its own corner alone
       and from an SDC without port drivers. The top's views time through
       the partitions
   * - ``LEVEL_SS.spef``, ``LEVEL_TT.spef``, ``LEVEL_FF.spef``
     - parasitics at each extraction corner
   * - ``LEVEL_func.sdc``, ``LEVEL_mbist.sdc``, ``LEVEL_shift.sdc``
     - one SDC per mode, written by the timer after it read the mode's
       constraints on the final netlist, so it sources no script and names no
       path of this machine
   * - ``budgets/`` (top only)
     - the port budgets of ``u_part0`` to ``u_part3`` as the top's layout
       gives them, beside the one partition SDC they are checked against by
       ``make budgets``
   * - ``MANIFEST``
     - every file with its level, corner or mode, the run that made it and
       its checksum

The file names above follow the plan of the target. The exact names, sizes
and checksums are **to be filled from** ``make handoff``. The target reads
each view back once (LEF and Liberty with the final netlist in the timer,
each SDC with no unmatched object) and times a small wrapper around the
top's Liberty view at SS and FF against the top's own sign-off. The worst
port-to-register and register-to-port slacks of the wrapper, and their
difference from the sign-off, are **to be filled from** ``make handoff``.
Whether the top's abstract blocks the notch with obstructions or with the
LEF's own construct for a non-rectangular block is **to be filled from**
``make handoff``.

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
       +21.1 ps at SS and hold +13.9 ps at FF, every budget held at SS and
       FF (flat timing run). On the rebuild, +24.6 ps and +10.8 ps, every
       budget held (rebuild checks).
   * - The shared BIST controller must reach all sixteen way memories
       through the collars on the crowded channels.
     - Bench ``test=mbist`` (24 clean bits) and ``test=mbist_fault``, in
       which every model of ``fakeram_256x128`` reads bit 3 stuck at 1
       beside a fault in another kind of memory, and the fail bits must
       equal exactly the faulty memories. ``mbist`` mode signed off at the
       core clock at both levels and flat. ``make readpath`` (every read pin
       on one flop D pin).
     - All 16 way bits set with the fault and none without, at both
       sign-offs, and 5,125 march cycles. Top ``mbist`` setup +28.1 ps (SS)
       and hold +14.3 ps (FF), flat +21.1 ps and +13.9 ps (+24.6 ps and
       +10.8 ps on the rebuild). 558 partition and 256 top read pins, each on
       one flop D pin (rebuild checks).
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
       records, as the run record on mutants and coverage gives. The sweep
       race passes the bench check at both levels. It fails on a clear lost
       at the read edge and on a clear merged into the row below, which all
       other runs pass, as the run record on sweep clears against the victim
       choice gives.

Estimates and unchecked items
-----------------------------

- The four memory views are typical only (218 ps clock to output, 50 ps
  setup and hold) and carry a 10% derate at every corner. Every timing,
  power and drop figure that involves them is an estimate.
- Memory power is what their Liberty and the planning figures give. The
  power and drop above are estimates, taken at the typical corner, without
  glitch power. Worst-case power, dynamic drop and electromigration are not
  analysed.
- The DRC deck samples windows of each die (36 of 144 in the partition,
  236 of 1,176 in the top at the sign-offs below), so markers may lie in
  windows that were not drawn.
- The memories have no layout. They stand in the GDS as empty cells, and LVS
  traces the metal to their LEF pins. The kit has no LVS deck, so no device
  is extracted.
- Scan capture is not timed, and no automatic test patterns are delivered.
- The open items of sign-off stand in ``signoff/pending``, which is empty.

Runs behind the figures
-----------------------

.. list-table::
   :header-rows: 1

   * - Label
     - Command
     - Commit
   * - partition sign-off
     - ``signoff run signoff/pfc_part.toml -j 8``, run by ``make signoff``
     - 05b6800
   * - top sign-off
     - ``signoff run signoff/pfc_top.toml -j 8``, run by ``make signoff``
     - 05b6800
   * - flat timing run
     - ``make flat budgets readpath``, run by ``make signoff``
     - 05b6800
   * - rebuild
     - ``make route-pfc_part views-pfc_part gds-pfc_part route-pfc_top gds-pfc_top``
     - 13091e0
   * - rebuild checks
     - ``make flat budgets readpath``, on the rebuild
     - 13091e0
   * - scan shift run
     - ``make scan-pfc_part scan-pfc_top``, on the rebuild
     - 13091e0
   * - four-state check
     - ``make xcheck``
     - 13091e0

Both levels have changed since their last passing sign-off. The top's memory
column moved at f087800, an ECO stage repairs the top's setup at the slow
corner from 13056f5, and from 13091e0 every repair keeps the scan enable
fanout limit, which changes the routed partition too. The power, drop, clock
and exception figures of both levels above are **to be filled from** the
next passing sign-off of each level (``make signoff``), which also replaces
the sign-off figures of the first two risks.
