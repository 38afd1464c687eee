Release 1.1 ECO
===============

The ECO adds ``STASH_LEVEL`` and ``EVICT_LEVEL`` to release 1.0's routed top
(specification in the interface note, section "Level registers", plan in
"Release 1.1 ECO"). These runs built the ECO stage with ``make eco`` at 8
threads on the incremental build, release 1.0's top rebuilt from the frozen
scripts with its final DEF equal to release 1.0's
(``dd9ccb1766eddf2d5d3609200a164b0d``). The stage takes about 70 s from the
patched synthesis to the GDS.

Repeatability
-------------

Two runs in one build folder first gave the same final DEF, but the first
release run from a fresh clone spliced the register file's segment after
another flop. The cone list was the cause: ``cones.py`` walked the changed
registers out of a Python set, whose order changes with the interpreter's
hash seed, so the new gates got other numbers and the placement's rounds
visited them in another order. The registers are now sorted first (commit
``9da7a46``). Three runs of the comparison with hash seeds 1, 2 and 3 then
wrote the same cone list, and two ECO runs, the second with the cone list
made afresh, gave the same final DEF (``edf64b7ce922199d19fbdb57df76490a``).
The release run was restarted from that commit.

Changed registers
-----------------

The first comparison of the two synthesized netlists went by structure, with
cell sizes, threshold flavours and interchangeable pins normalized. It still
called 296 outputs and memory or partition pins changed, starting with
``evict_action[0]``, whose driver came out as an LVT inverter in one netlist
and an RVT one in the other, with shared logic mapped afresh around the new
loads. The design review showed the same fault (row E3). The comparison now
sends every pair of cones whose structure differs to the Z3 solver, with
leaves of one name as one variable::

   registers: 4882 patched, 4861 released
   changed registers: 29
   points compared by the solver: 3873, 3865 equal, 8 different, 0 undecided
   cone gates to copy: 170
   old cone gates of the changed registers, shared ones included: 94

The 29 are the 21 new flops and ``response_data[6:0]`` and ``response_error``
of the ring handshake, as the plan predicted. A netlist in which the inverter
on ``evict_action[0]`` became a buffer (``tests/cases/eco_output_change.sed``)
stopped the comparison with "1 outputs or memory and block pins change, first
evict_action[0] (sat)".

Transplant
----------

::

   cells removed: 59
   cells added: 192
   nets touched: 423
   segment u_regs: 14 flops into chain 18 after u_stash.occupied\[22\]$_SDFFE_PP0P_, chain now 547 flops
   segment u_stash: 7 flops into chain 18 after u_stash.occupied\[51\]$_SDFFE_PP0P_, chain now 554 flops

Legalization moved new cells by at most 4.9 um and no cell of the release.
The seven-flop segment ends in an inverter, so chain 18 keeps an even count
of inversions. Detailed routing of the touched nets ended with no violation,
and no antenna repair was needed.

Repair
------

The first repair round ran ``repair_design`` and setup repair on every
violator. It resized six new cells and moved one of them, an inverter on the
``mbist_mode`` port net that the status read uses, 24 um to the west. That
rerouted ``mbist_mode`` and four other old nets, and paths of the release
that no repair may touch lost up to 35 ps::

   before repair  worst slack max 13.5
   after repair   worst slack max -21.4   (u_dispatch.issued_sig[9] to u_stash.s4_match)

Repair now runs only where one of the patch's 60 endpoints (data and scan
inputs of the new and changed registers, and the scan inputs after the
splices) misses its margin of 5 ps, with the release's cells and untouched
nets held. None did, so no cell moved::

   SS  before repair: setup 304.6 ps, hold 25.7 ps over 60 endpoints
   FF  before repair: setup 526.8 ps, hold 10.7 ps over 60 endpoints

The stage's slack over all paths is the release's own: the same sessions on
release 1.0's routed top gave SS setup +13.5 ps and hold -22.2 ps (the
input port ``ins_key[17]``) with the flow SDC, and FF hold -65.1 ps (a
partition's ``scan_in``), both equal on the patched top.

Stage against sign-off
----------------------

The stage times each corner and mode in a session of its own with the
sign-off's mode constraints and extraction (the kit's rules and via
resistances). Sign-off counts port delays from the mean clock arrival at the
registers and this timer from the clock port, so the two differ most on port
paths. Figures in ps, ``func`` mode, from the ECO stage and the sign-off run
of the patched top in the release run (runs/release_1.1.rst).

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO stage, all paths
     - ECO stage, register to register
     - Sign-off
   * - setup, SS
     - +66.8
     - +66.8
     - +17.7 (``evict_ready``, a port)
   * - hold, SS
     - -22.2 (``ins_key[17]``, a port)
     - +18.7
     - +32.3
   * - setup, FF
     - +240.1
     - +541.3
     - +172.8
   * - hold, FF
     - -14.8 (a port)
     - +0.3 (``u_stash.s4_index[5]`` into a memory address pin)
     - +10.6

The stage gives the same figures on release 1.0's top, so the differences are
the two timers' and not the patch's.

Sign-off runs
-------------

A first sign-off of the patched top (``--only`` all layout and logic checks,
``/var/cache`` output, not committed) passed ``equiv``, ``rtl``, ``frozen``,
``placement``, ``routing``, ``slack``, ``clocks``, ``electrical`` and the rest,
but failed ``lvs`` and ``drc``::

   fail gds/cells: 2 cells differ between the GDS and the database: u_part0 (pfc_part) is
   not at its place in the GDS, only the GDS has a pfc_part at 10.800 226.800 um

The GDS merge reads LEF files from the DEF's folder too. Release 1.0's DEF
lies beside the stream abstract that gives the partition its origin, and the
patched top's DEF did not, so the mirrored ``u_part0`` was drawn a block
height too low over the top's cells. The ECO's merge now names the stream
abstract by its full path. The next ``drc`` and ``lvs`` run passed (3 of 3 and
7 of 7).

Frozen figures and goals
------------------------

The goals are bounded from the patch's synthesis: 191 cells in the new cones
(170 gates, 21 flops) and 94 gates in the old ones. Added cells may exceed the
new cones by a quarter (240), removed cells the old ones by a quarter for the
release's repair buffers (118), rerouted nets are held to two for each cell
that may be added or removed (716), and no cell of the release may be
resized or moved.

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Release run
   * - ``cells_added``
     - at most 240
     - 192
   * - ``cells_removed``
     - at most 118
     - 59
   * - ``cells_resized``
     - 0
     - 0
   * - ``cells_moved``
     - 0
     - 0
   * - ``nets_rerouted``
     - at most 716
     - 510

The first sign-off, on the ECO before its cone order was fixed, gave 527
rerouted nets and the same other figures.

Unchecked
---------

- No gate-level simulation of the transplanted cones beyond the sign-off's
  own ``gatesim``, which runs the bench on the final netlist.
- The stage's slack comparison with sign-off rests on one run of each.
