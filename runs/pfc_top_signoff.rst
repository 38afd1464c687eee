Top sign-off
============

The whole sign-off of ``pfc_top`` ran twice on the routed top, each time
from a clean copy of the committed project, since the working tree then held
two lists of open items.

First run
---------

The first run (commit c63cec1) passed timing in every mode and corner, with
12.6 ps of setup slack at SS and 8.5 ps of hold slack at FF (shift), and
failed eight checks. Three were the flow's:

- ``clocks``: the clock slew at TT reached 124 ps against 60, and two port
  registers sat 58 ps from the mean against 47::

      fail slew/func/TT: 123.66 ps (at most 60), u_evict_queue.u_mem.read_data[127]$_DFF_P_/CLK; 30 of 4861 pins over

  The clock tree stage had hung the four clock pins of the eviction queue's
  memories on the leaf of their nearest 30 registers, which slowed its edge.
  Each memory clock pin now gets a buffer of its own on the branch above
  that leaf.
- ``ir``: the static VSS drop reached 2.85% against the top's share of 2.5%::

      fail drop/VSS: 2.8483 % (at most 2.5), 19.9 mV at u_evict_queue.u_mem.u_macro_low (130.594, 266.64)

  The eviction queue's memories stand against the notch, 30 um from the
  nearest VSS bump, and their own M5 straps carried their current to the
  core grid at their edges. We tried three changes with ``--only ir,clocks``
  on scratch builds:

  .. list-table::
     :header-rows: 1

     * - Grid
       - VSS drop
       - Note
     * - M5 memory straps 0.12 um at 2.7 um (first run)
       - 2.85%
       -
     * - five M8 and M9 straps a bump in place of three
       - 2.87%
       -
     * - memory straps 0.12 um at 1.08 um
       - 2.60%
       -
     * - memory straps 0.216 um at 1.08 um, as in the partition
       - 2.47%
       - its vias leave M4 shapes 0.096 um tall, which break M4.W.3
     * - memory straps 0.12 um at 0.54 um
       - 2.44%
       - kept

- ``drc``: 13,148 markers of ``M4.W.3``, every one inside the four partition
  instances. They are the M4 shapes (0.216 x 0.096 um) of the vias that the
  partition's 0.216 um memory straps take on its memory pins. The top's own
  layout has none. This belongs to the partition's layout.

The other five were not the flow's: ``gatesim`` (the partition's RTL
assertion ``a_read_register_direct`` fires at time 0 in every simulation of
the top's netlists), ``rtl`` (766 bits of ``u_stash.signature`` whose next
state the check can't match to the RTL, while equivalence proves the
netlist), ``crossings`` (the configuration's scan shift entry names
crossings that shift mode does not search), ``levels`` (the partition's own
whole run had not judged its current GDS) and ``record``.

Final run
---------

The final run (commit 2aa9ca5) took the top after a new synthesis of the
current RTL (19,339 cells), with a buffer for each memory clock pin and the
memory straps at 0.54 um, and wrote its figures to ``runs/signoff.csv``. The
partition's own whole run had passed on its GDS just before, so ``levels``
passed. It ended::

    SIGNOFF FAIL pfc_top (not signed off): 26 passed; failed: rtl, crossings, drc

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Final run
   * - setup slack, SS (ps)
     - +12.6
     - +20.3
   * - hold slack, FF (ps)
     - +8.5
     - +9.0
   * - clock slew, TT (ps)
     - 123.7
     - 25.6
   * - port skew (ps)
     - 58.0
     - 15.0
   * - static drop (worst rail)
     - 2.85%
     - 2.46%
   * - router violations
     - 0
     - 0
   * - ``M4.W.3`` markers
     - 13,148
     - 13,302
   * - cell area (um2)
     - 4,259
     - 4,206

The three checks that still fail stand in the list of open items:

- ``rtl``: 768 bits of ``u_stash.signature``, as before. Equivalence proves
  the netlists, so the configuration wants a ``[[retimed]]`` entry for the
  stash.
- ``crossings``: the scan shift entry of the configuration matches nothing,
  since the check searches no crossing in shift mode.
- ``drc``: the ``M4.W.3`` markers inside the partitions. At the top the
  partition's memories are empty cells, while the partition's own run draws
  their LEF pins, which cover these via shapes, and passes on the same GDS.

What went unchecked
-------------------

- The deck ran on 236 of the top's 1,176 windows, so other windows may hold
  markers that these runs did not draw.
- The memories have a typical view only, so the slack through them is an
  estimate.

Passing run
-----------

Three changes then followed the final run's open items:

- the partition's memory straps went to the narrow 0.12 um width at a
  0.54 um pitch, which removed every ``M4.W.3`` marker (13,302 before);
- the stash signatures were listed under ``[[retimed]]``, since the RTL check
  cannot pair the 768 bits of that array after synthesis while equivalence
  proves the netlist;
- the scan shift ``[[crossing]]`` entry, which matched nothing, was removed.

The partition was rebuilt and passed its own whole run first (commit
360e1c9). The top was rerouted on the new partition views, and its whole
run (commit 751d821) ended::

    SIGNOFF PASS pfc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    setup_slack_ns=0.028107 hold_slack_ns=0.014253 synth_cells=19331 cell_area_um2=4160
    power_mw=184.23 wire_length_um=3.5989e+05 timed_endpoints=34034 excepted_endpoints=224

The DRC deck still samples windows (the note of the run gives how many), and
the memories' timing and power rest on typical-only views, so their figures
are estimates.
