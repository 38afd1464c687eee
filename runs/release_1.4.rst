Release 1.4
===========

Release 1.4 signs off six configurations: release 1.1 (``pfc_part`` and the
patched top ``pfc_top_eco``), the 1.125 GHz grade (``pfc_part_fast`` and
``pfc_top_fast``), and two new products of the rectangular derivative: the
spare-cell base ``pfc_top_base`` and the metal-only counter change
``pfc_top_meco`` on it. ``make signoff`` rebuilds release 1.3's derivative
byte for byte as the base's start.

Release 1.4 is commit ``a3424c0``. After the release run at ``fc15bf3``
(below), the counter change's testbench patch was restructured so that its
bench compiles in minutes and runs in CI (``8a415db``; record "Release 1.4
bench: clear-on-read counters", section "Test processes"), and CI's order of
steps changed (``6c5b0ce``, ``a3424c0``). No layout input changed. A fresh
clone of ``a3424c0``, with the locked limits beside it from the start, an
empty build folder and an empty ``HOME``, ran::

   make signoff SIGNOFF_FLAGS=--release     2 h 29 min 17 s, exit 0
   make handoff                             6 min 0 s, exit 0

with these results:

- ``SIGNOFF PASS`` for all six, with the same counts of checks as below;
  every report says ``release: true``, lists nothing as not run and passed
  its lock check. Every sign-off figure equals the run at ``fc15bf3``
  except the simulator's wall time (``rtl_simulation_s``).
- All eight DEFs and all eight GDS files came out byte for byte as in the
  table below: a third build from empty with the same streams.
- Every own check passed on every product, and their reports (flat timing,
  budgets, clock tree, MBIST exceptions, spares, cones, scan, four-state
  reset, the change's paths) are the same files as the run at ``fc15bf3``'s;
  the flat logs differ only in the clone's path.
- ``make handoff`` printed the same lines as at ``fc15bf3`` apart from the
  times and the clone's path: 84 of 84 pin groups within 5 ps for each
  product, and each manifest "at a3424c0 (clean tree)".
- The change's sign-off took its bench, ``gatesim``, mutant and coverage
  checks in 566, 1,741, 2,653 and 792 s, against 4,475, 4,882, 5,580 and
  3,991 s at ``fc15bf3``, with the same results (16 of 16, 24 of 24, 29 of
  30 and 18 of 20, 100% and 99.5%).
- Memory in use, sampled every 30 s, peaked at 45.3 GiB (46,351 MiB of the
  machine's 48,327 MiB) 47.5 min into the run, while the grade's partition
  was signed off beside the three top runs of release 1.1, the base and the
  change. That left under 2 GiB: the slot gate counts only top runs, and
  judges memory only when a run starts (open). The largest single process
  took 9.9 GiB (``time -v`` of ``make signoff``).
- The mutant draw with ``--seed 2`` on the change ran beside the first 8
  minutes of the run.

Release run at ``fc15bf3``
--------------------------

A fresh clone of commit ``fc15bf3``, the same way, ran::

   make signoff SIGNOFF_FLAGS=--release     2 h 41 min 16 s, exit 0
   make handoff                             7 min 19 s, exit 0

``make signoff`` ran three lines side by side, each logging to a file of its
own: release 1.1 (release 1.0's partition, its sign-off, release 1.0's top,
the ECO, the patched top's sign-off and the own checks of both), the grade
(both levels built afresh, their sign-off and own checks), and release 1.4
(started once release 1.1's line had built the partition: release 1.3's
derivative, the base's and the change's stages, the change's synthesis and
cone comparison, then, once the partition was signed off, the base's and
the change's sign-off side by side, the changed paths on sign-off's
extraction, and the own checks of both). Every layout session ran at eight
threads and every sign-off run at ``-j 8``; each top's run took one of three
slots (``flow/signoff_slot.sh``), so the grade's top waited for one of the
other three tops to end. The machine's memory in use, sampled every 30 s,
peaked at 43.7 GiB (44,698 MiB, 33 min into the run, with all three lines
running); the
largest single process took 9.8 GiB (``time -v`` of ``make signoff``). The
run fits a session of eight hours with more than five to spare, but the
memory peak left about 3 GiB of the machine's 47 GiB.

A first release run, from a fresh clone of ``6b065ae`` the same way, also
ended with exit 0 for both commands (2 h 39 min 9 s and 6 min 57 s, every
verdict and own check as below, every DEF and GDS the same as in the run at ``fc15bf3``,
memory in use peaking at 42.9 GiB),
but its change's hand-off manifest read "modified tree": the spare flops'
wrapper of the constraint check, which the base's and the change's sessions
load, took the layout tool's own clocked-register check, which calls the
command with no redirection, for a redirected one, and wrote that call's
(empty) output to files named ``-verbose`` and ``-verbose.all`` in the
clone. The tool's check passed the same way with the call passed through
(tried on the change's final database). The wrapper now passes such a call
through (``fc15bf3``), and the run was repeated.

Verdicts
--------

The same in the runs at ``fc15bf3`` and ``a3424c0``::

   SIGNOFF PASS pfc_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pfc_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS pfc_part_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pfc_top_fast: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS pfc_top_meco: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS pfc_top_base: 31 passed; not applicable: antenna, rebuilt, faults
   signoff-1.1 exit 0
   signoff-fast exit 0
   signoff-meco exit 0

Every report says ``release: true`` and lists nothing as not run. Every
run passed its lock check, since the limits stood beside the clone from the
start. ``signoff/pending`` is empty.

Layouts
-------

Every DEF below came out byte for byte as released, and every GDS came out
byte for byte in all three release runs (three builds from empty,
``6b065ae``, ``fc15bf3`` and ``a3424c0``; ``flow/gds.py`` writes zero times,
and no input of any stream changed between them).

.. list-table::
   :header-rows: 1

   * - Layout
     - DEF (MD5)
     - GDS (SHA-256)
     - As
   * - release 1.0 partition, ``build/pfc_part/final/pfc_part.def``
     - ``3410553371ba8deb``
     - ``2000c3091826cf10``
     - release 1.0, byte for byte; the partition of every product but the
       grade
   * - release 1.0 top, ``build/pfc_top/final/pfc_top.def``
     - ``dd9ccb1766eddf2d``
     - ``e4b2a9bad00e546b``
     - release 1.0, byte for byte
   * - release 1.1 patched top, ``build/eco/final/pfc_top.def``
     - ``edf64b7ce922199d``
     - ``cf3665cada9b10e8``
     - release 1.1, byte for byte
   * - grade partition, ``build/fast/pfc_part/final/pfc_part.def``
     - ``dda98228454ce287``
     - ``042f2d7a1ed019eb``
     - release 1.2, byte for byte
   * - grade top, ``build/fast/pfc_top/final/pfc_top.def``
     - ``cf173cbdee8e6c3b``
     - ``45779fb803ecf308``
     - release 1.2, byte for byte
   * - derivative top, ``build/rect/pfc_top/final/pfc_top.def``
     - ``1d0fe1d9f0b6701a``
     - ``d4cfccb221dc73a9``
     - release 1.3, byte for byte; the base's start (its stage stops on any
       other DEF)
   * - base, ``build/base/final/pfc_top.def``
     - ``dcacd2af125791d7``
     - ``d1684e6e0637b8f8``
     - new; as in its own sign-off (runs/release_1.4_products.rst)
   * - counter change, ``build/meco/final/pfc_top.def``
     - ``d88be99922738981``
     - ``f2cd25ecd0a9ec96``
     - new; as in its own sign-off

Release 1.3's record gives no GDS checksums: its GDS files carried the time
of their writing.

The base and the counter change beside the derivative
-----------------------------------------------------

From the sign-off runs and own checks of the release runs at ``fc15bf3``
and ``a3424c0``, which agree; the derivative's column is release 1.3's
record.

.. list-table::
   :header-rows: 1

   * - Figure
     - Derivative (release 1.3)
     - Base
     - Counter change
   * - Setup at SS, top sign-off
     - +33.1 ps
     - +33.0 ps
     - +32.7 ps
   * - Hold at FF, top sign-off
     - +10.0 ps
     - +10.0 ps
     - +10.1 ps
   * - Flat timing, every mode (``make flat``)
     - +29.9 ps setup (SS), +10.1 ps hold (FF)
     - +29.7 ps, +10.1 ps
     - +29.2 ps, +10.1 ps
   * - Power (typical, workload)
     - 184.83 mW
     - 184.83 mW
     - 184.82 mW
   * - Static drop, VDD
     - 1.83%
     - 1.83%
     - 1.83%
   * - Placed top cells
     - 26,441
     - 27,351 (875 spares, 35 ties added)
     - 27,351
   * - Wire length
     - 400,685 um
     - 401,635 um
     - 403,085 um
   * - SLVT cells
     - 0
     - 0
     - 0
   * - Clock ``clk`` over both levels, SS / FF (``make clock-tree``)
     - 368.0 to 402.4 ps, mean 379.7 / 200.5 ps
     - the same, 35 spare flops left out
     - 368.0 to 402.4 ps, mean 379.8 / 200.5 ps, 35 spare flops left out
   * - Mutants, coverage
     - 29 of 30, 18 of 20; 100% lines, 99.5% branches
     - the same
     - the same, on the changed RTL

Frozen checks
-------------

``pfc_top_base`` against the derivative's DEF ``1d0fe1d9f0b6701a``: 7 of 7
items passed (``placement``, ``clock_tree``, ``ports``, ``pins``,
``pin_order``, ``outline`` with 0 changes each; the 35 spare flops' clock
pins are the 35 changes that ``frozen.except`` allows, and every name in it
matches a change). Goals: ``nets_rerouted`` 35 (at most 35), ``cells_added``
910, ``cells_removed``, ``cells_resized`` and ``cells_moved`` 0.

``pfc_top_meco`` against the base's DEF: 10 of 10 items passed
(``base_layers``, ``ports``, ``pins``, ``pin_order``, ``outline``,
``clock_tree``, and ``layer/M8``, ``layer/M9``, ``layer/V7``, ``layer/V8``
with 0 changes each). Goals: ``cells_added``, ``cells_removed``,
``cells_resized`` and ``cells_moved`` 0 (at most 0), ``nets_rerouted`` 170
(at most 170, the patch's net list). ``equiv`` proved all 4,882 registers,
190 outputs and 1,576 macro inputs of the final netlist equal to its
synthesis of the patched RTL, and ``rtl`` passed 7 of 7; ``bench`` passed 16
of 16 on the patched RTL and ``gatesim`` 24 of 24 on the change's final
netlist, the counter test among them.

Changed masks
-------------

``flow/meco/masks.py``, the base's final DEF against the change's, as the
hand-off's ``pfc_top_masks.rpt``::

   layer  removed  added  changed
   M2          679    836  yes
   M3          414    737  yes
   M4           90    349  yes
   M5           54    143  yes
   M6           22     19  yes
   M7           15      4  yes
   V1          315    370  yes
   V2          421    732  yes
   V3           95    374  yes
   V4           39    190  yes
   V5           20     28  yes
   V6           21      8  yes
   each V1 via carries its own M1 and M2 shapes, so M1 changes wherever V1 does
   components: the same
   specialnets: the same

M1 to M7 and V1 to V6 change; M8, M9, V7, V8 and every base layer do not.

Own checks
----------

Every own check passed on every product in the runs at ``fc15bf3`` and ``a3424c0``:

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.1
     - Grade
     - Base
     - Counter change
   * - layout checks (partition placed and final, top final)
     - 9, 9 and 17 passed
     - 9, 9 and 17 passed
     - 19 passed, 2 not applicable (no notch)
     - 19 passed, 2 not applicable
   * - scan shift
     - 30 chains as expected
     - 30 chains as expected
     - 26 chains as expected
     - 26 chains as expected
   * - flat timing
     - PASS, +24.1 / +10.8 ps
     - PASS, +2.5 / +12.3 ps
     - PASS, +29.7 / +10.1 ps
     - PASS, +29.2 / +10.1 ps
   * - partition budgets in every instance
     - hold at SS and FF
     - hold at SS and FF
     - hold at SS and FF
     - hold at SS and FF
   * - memory read paths
     - 558 and 256 pins, 0 faults
     - 558 and 256 pins, 0 faults
     - 558 and 256 pins, 0 faults
     - 558 and 256 pins, 0 faults
   * - MBIST exceptions
     - PASS
     - PASS
     - PASS
     - PASS
   * - clock tree over both levels, SS
     - 363.9 to 420.7 ps
     - 383.2 to 434.5 ps
     - 368.0 to 402.4 ps
     - 368.0 to 402.4 ps
   * - four-state reset
     - PASS, 0 unknowns
     - PASS, 0 unknowns
     - PASS, 0 unknowns
     - PASS, 0 unknowns (patched RTL)
   * - spares
     - 
     - 
     - 11 passed: 875 spares, 35 ties, 0 in use
     - 11 passed: 58 in use, as the patch maps them

The change's cone comparison (``make meco-cones``) found exactly the 64
counter flops changed (3,555 points, 3,491 equal, 0 undecided). ``make
meco-paths`` timed the 64 changed endpoints again on sign-off's extraction:
at SS setup sign-off's slack is 8.3 to 24.2 ps above the stage's (the
stage's extraction reads more wire capacitance), the worst +42.8 ps; at FF
hold within 1.4 ps, the worst +48.4 ps.

Hand-off
--------

``make handoff`` wrote release 1.1's, the grade's and the counter change's
files, the last in ``build/meco/handoff`` with the base's DEF and GDS, the
changed masks, the spare list (910 spare and tie cells, 58 in use) and an
SDC that keeps every spare ``dont_touch``. In the wrapper every top view
agreed with its sign-off at SS, TT and FF: for each path kind and check,
release 1.1 within 1.0 ps, the grade within 1.2 ps and the counter
change within 1.3 ps, and 84 of 84 pin groups of each product within 5
ps. Every SDC
read back on its final database under the strict hook, and the grade's
abstract had release 1.1's 517 pins. Each manifest names commit
``fc15bf3`` (``a3424c0`` in the later run) and a clean tree; the change's lists the base's files and the
partition's files with release 1.1's checksums.

Unchecked
---------

- The DRC deck ran on 236 of 1,176 windows of release 1.1's and the grade's
  tops and on 171 of 851 of the base's and the change's, and the memories
  have no layout. Their views are typical only, so every figure that rests on
  them is an estimate.
- The derivative's bumps are taken as the L's 50 um grid from the die's
  corner; the slot's own bump map was not available.
- The change's stage times its changes on the flow's extraction, which is
  not correlated to sign-off's by layer; two of the derivative's port
  paths at SS stay 5.3 and 5.6 ps pessimistic in the flow
  (runs/release_1.4_products.rst).
- Release 1.1's single ``ins_key`` ports in its top view differ from
  sign-off by up to 7.0 ps (runs/handoff.rst), inside groups that agree.
- CI did not run the counter change's bench at ``fc15bf3``; it does from
  ``6c5b0ce`` on (README, section "Test").
- Memory: the peak left about 3 GiB of the machine's 47 GiB at ``fc15bf3``
  and under 2 GiB at ``a3424c0``. The slot gate judges free memory only
  when a top's run starts, and partition runs take no slot, so a partition's
  sign-off can run beside three tops. Counting partition runs in the slots,
  or two top slots, would lengthen the run; neither was tried.
