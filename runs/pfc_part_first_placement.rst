First placement of the partition
================================

This run took ``pfc_part`` from the first complete partition RTL through
detailed placement with ``make place-pfc_part``, then ran the floorplan and
scan checks, the equivalence proof and the early sign-off on the placed DEF.
It set the core size and showed where the flow SDC binds.

Synthesis
---------

Synthesis maps to RVT and LVT at the slow corner with registers kept by name.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Registers
     - Cell area (um2)
     - Planned cells
   * - ``pfc_part``
     - 4,415
     - 1,387
     - 554 (6,274 with the five memories)
     - 24,000
   * - ``pfc_top`` (partition as a black box)
     - 21,850
     - 5,277
     - 4,405
     - 16,000

The partition is less than a fifth of the planned size and the top a third
over it. The plan's first sizes came before the RTL. The partition holds
little beyond the read registers, the four key compares and victim select,
while the top carries the stash signatures in flops.

Floorplan
---------

The core is as tall as the two stacked ways, each rounded up to the 2.16 um
step on which both the 0.27 um rows and the 0.048 um M4 tracks fall, so the
memory pins land on tracks. The width then follows from the target
utilization, with every flop counted as its scan twin.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - core
     - 72.576 x 168.480 um (624 rows), 72.306 um wide on the second revision
   * - die
     - 76.896 x 172.800 um, 2.16 um margin
   * - memories
     - 5,720 um2
   * - cells at the floorplan, flops as scan twins
     - 789 um2
   * - taps and end caps
     - 1,659 cells, 48 um2
   * - logic column between the way halos
     - 36.96 um
   * - utilization after detailed placement (own check)
     - 54.4%

Timing
------

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Worst reg to reg (ps)
   * - global placement
     - -39.8
     - -6,823
     - +49
   * - detailed placement, after the scan enable repair
     - 0.0
     - 0.0
     - +117

After global placement every failing path started at ``scan_en``. The flow
SDC times it on ``clk`` with 600 ps of input delay, and the fanout of 1,387
SE pins arrived at 830 ps against a required 792 ps::

   600.0  600.0 v input external delay
    24.3  733.3 v rebuffer534/Y (BUFx12f_ASAP7_75t_L)
    98.8  832.2 v g_way[0].u_mem.read_data[33]$_DFF_P_/SE (SDFHx1_ASAP7_75t_R)
  -120.6  792.4   library setup time
                  -39.8   slack (VIOLATED)

A fanout limit of 32 alone made it worse (-143.9 ps), because the repair
chained two slow buffers of 19 and 29 loads. The stitch step therefore runs
a setup repair after the fanout repair, which left no failing endpoint. The
worst paths after detailed placement now run from ``mbist_mode`` through the
collar muxes into the memory address and write data pins, at 0.0 to 1.4 ps.
The worst internal path runs from the insert set register ``ins_set[2]``
through victim select to ``u_victim.res_ins_key[68]``, at +117 ps.

Note that ``scan_en`` and ``mbist_mode`` are static in every sign-off mode,
so the 600 ps budget on them is what sizes the enable tree here.

Reference memory placement
--------------------------

The first floorplan put the reference memory at the south end of the logic
column. On the next RTL revision (4,085 cells, with the insert clock gate)
the march inputs then reached its write pins through 150 um of wire, and
global placement left -200 ps::

   600.0  600.0 ^ input external delay
    25.8  773.8 v rebuffer1352/Y (BUFx16f_ASAP7_75t_L)
   289.4 1063.2 v u_ref.u_macro/wdata_in[1] (fakeregfile_32x46)
   -50.0  863.0   library setup time
                 -200.2   slack (VIOLATED)

The memory now sits at mid-height, at the seam between the lower and upper
ways, where the address pins of ways 0 and 2 meet the read data of ways 1 and
3. Both runs used the same netlist.

.. list-table::
   :header-rows: 1

   * - Reference memory
     - WNS global (ps)
     - TNS global (ps)
     - WNS detailed (ps)
     - Worst reg to reg, detailed (ps)
   * - south end of the column
     - -200.2
     - -9,728
     - +4.2
     - not recorded
   * - mid-height
     - -30.4
     - -774
     - +10.8
     - +94.0

Congestion
----------

The placement estimate put the top 5% of bins at 1.04 of the vertical target
and 0.64 of the horizontal one. The estimated congestion picture
(``make picture-pfc_part``) shows the logic packed in the upper two thirds of
the column under the pin edge, moderate there and light below. With the
reference memory at mid-height the top 5% stood at 1.13 vertical and 0.61
horizontal, and the logic gathered around the memory and above it. The 444 signal
pins sit on 37 um of edge, and their wires run north through the same
columns.

Checks
------

All nine floorplan and scan checks passed: utilization 54.4%, widest channel
0.24 um (between the stacked ways), no cell in a halo, 444 of 444 pins on the
north edge of the logic column, orientations as planned, no shape above M6,
four chains of 346 and 347 flops on ``clk``, an enable tree of fanout 32 at
most, and no SLVT cell. The equivalence check proved the placed netlist equal to the RTL
with ``scan_en`` held at 0 and the five memories compared at their pins. The
early sign-off passed on the placed DEF.

Not checked
-----------

- Hold, clock tree, routing and parasitics: the flow stops at detailed
  placement.
- The bench sign-off of both levels failed in this checkout on files that
  were not yet committed (the stash and eviction queue wrappers and the top
  RTL).
