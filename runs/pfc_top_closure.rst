Closure of the top: stash signatures, static drop and the last setup miss
========================================================================

These runs took the top from its first passing sign-off (commit 751d821,
whole run from make at 05b6800) to a pass with the outline goals in the
limits, every stash signature proved against the RTL and margin on the static
drop. The partition changed only in its scan enable tree.

Stash signatures
----------------

The top's sign-off configuration listed ``u_stash.signature*`` as retimed, so
the RTL check left the 768 signature bits to random runs. Without that entry
the check did not fail to pair them, it found them different::

   fail registers: 766 of 4861 registers' next states differ from the RTL: u_stash.signature[0][0], ...

The array has 64 entries and a 7-bit index, and the write
``signature[index] <= owner_sig`` left the indices 64 to 127 to each reader.
Synthesis and the check's reading of the RTL decoded such a write
differently. No run reaches those indices, but the check compares next-state
functions over every state. Two trials ran on synthesis and the RTL check
alone:

.. list-table::
   :header-rows: 1

   * - RTL
     - RTL check
   * - index narrowed to ``$clog2(STASH_DEPTH)`` bits, memory address widened
     - FAIL, random runs differ on the stash memories' address bit 6 in
       cycle 0
   * - one write enable per entry, decoded from all seven index bits
       (commit 19c79b5)
     - PASS, 7 of 7 items

The second is in the RTL, and the retimed entry is gone (commit 590f4c2).
The whole sign-off at 5376f82 proves 4,817 of the 4,861 registers' next
states. The 44 compare points that still rest on 20,000 random cycles are the
ingress registers ``u_insert_ingress.head_*`` and ``u_lookup_ingress.hash_*``,
as before.

Static drop
-----------

The top passed at 2.45% of VSS against its 2.5% share::

   drop/VSS: 2.4533 % (at most 2.5), 17.2 mV at u_evict_queue.u_mem.u_macro_low (130.594, 266.64)

The eviction queue's memories draw 7.35 mW each over the workload, the most
of the top core. They stood flush with the notch edge (x = 126.4 to
134.8 um), 30 um east of the VSS bump column at x = 100 um. The M9 straps over
them are VDD's, so VSS reached them only through the M8 straps under the
bumps at y = 250 and 300 um and then down the M7 straps.

The planning estimate (``make drop-pfc_top``) was first brought close to
sign-off: every layer takes its per-square resistance, M8 and M9 that of M7,
and the memories and partitions take their workload power. It then put the
hot spot at the same memory, at 2.70%. With the memory column centred at
x = 112.5 um, between the VSS bumps at 100 um and the VDD bumps at 125 um
(commit f087800), an M9 strap of each rail passes within 3 um of every
memory:

.. list-table::
   :header-rows: 1

   * - Run
     - VDD
     - VSS
     - Worst point
   * - sign-off, memories at the notch edge (05b6800)
     - 1.58%
     - 2.45%
     - eviction queue memory
   * - estimate, memories at the notch edge
     - 1.77%
     - 2.70%
     - eviction queue memory
   * - estimate, memory column at 112.5 um
     - 1.85%
     - 1.97%
     - spine cells
   * - sign-off, memory column (5376f82)
     - 1.58%
     - 1.73%
     - ``u_part3`` and ``u_part0``

The first change met the aim of 2.25% with 0.52 points to spare. The worst
points are now inside the partitions, whose 37.3 mW each sit under a bump
grid that the chip fixes. The partition's own drop stayed at 0.41%. A top
run at f087800 that found no partition report took the partitions' power
from their Liberty views alone (35 mW for the whole block) and read 1.22% and
1.19%. Those figures are not the block's.

The last setup miss
-------------------

The same run at f087800 failed setup by 4.3 ps at SS::

   fail setup/func/SS: -0.004338 ns (at least 0), ins_action[7] to u_insert_ingress.head_action[7]$_DFFE_PP_/D

The flow had timed that path at +11.7 ps. Sign-off times each corner alone
and counts the port budgets from the register nearest that corner's mean
clock arrival (421 ps here, against 414 ps in the flow with both corners
loaded), and its extraction gave the long input wire 11.2 fF where the flow
had 10.0 fF. A weak hold cell, left as a repeater on that wire, made the
difference count.

.. list-table::
   :header-rows: 1

   * - Run
     - Flow SS setup (ps)
     - Sign-off SS setup (ps)
   * - setup margin 10 ps (f087800)
     - +11.0
     - -4.3
   * - setup margin 25 ps in every repair
     - -0.9
     - not run
   * - margin 10 ps and an ECO stage at SS alone, aiming 20 ps (13056f5)
     - +15.4
     - not run
   * - the same with the scan enable limit kept (13091e0)
     - +12.6
     - +17.9 (hold +9.6 at FF)

The wider margin made the repair spend itself on the ``evict_ready`` fanout
and end worse, so it was taken back. The ECO stage sits between detailed
route and fill, reads the slow corner alone and repairs setup on the routed
database, and the partition skips it.

Scan enable fanout
------------------

The layout check on the routed partition found a scan enable net with 36
loads against 32. The limit was set while stitching only, and the later
repairs rebuffered the tree. The limit is now read with the constraints from
the stitch on (commit 13091e0). The widest enable net has 31 loads in the
partition and 23 in the top.

Whole sign-off
--------------

On commit 5376f82 both levels passed on the layout of 13091e0:

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup, SS (ps)
     - Hold, FF (ps)
     - Static drop
   * - ``pfc_part``
     - ``SIGNOFF PASS pfc_part: 29 passed``
     - +83.1
     - +12.7
     - 0.41%
   * - ``pfc_top``
     - ``SIGNOFF PASS pfc_top: 29 passed``
     - +17.9
     - +9.6
     - 1.73%

The outline goals held (13,241.0 um2 and 112,403.6 um2). The top's run wrote
its figures to ``runs/signoff.csv`` with ``--record``.

Rebuilds from empty
-------------------

Two fresh clones built both levels to GDS from an empty build folder at eight
threads. Each gave final DEFs equal byte for byte to the incremental build of
the same layout:

.. list-table::
   :header-rows: 1

   * - Commit
     - Wall time
     - ``pfc_part.def`` MD5
     - ``pfc_top.def`` MD5
   * - 56c2818
     - 1 min 47 s
     - ``87b925e9fe3ae6fc``
     - ``4a9ea25a9cbd169e``
   * - cc6b2ae
     - 2 min 50 s
     - ``3410553371ba8deb``
     - ``dd9ccb1766eddf2d``

Not checked here: the DRC deck samples windows of each die, and the
memories' typical-only views make every figure that involves them an
estimate.
