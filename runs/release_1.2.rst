Release 1.2
===========

Release 1.2 signs off two products: release 1.1 (release 1.0's partition
and the ECO on release 1.0's routed top, ``pfc_part`` and ``pfc_top_eco``)
and the 1.125 GHz grade (both levels built afresh at 888 ps,
``pfc_part_fast`` and ``pfc_top_fast``). A fresh clone of commit
``8db9416``, with an empty build folder and an empty ``HOME``, on a machine
with no earlier build, ran::

   make signoff SIGNOFF_FLAGS=--release     3 h 20 min 30 s, exit 2
   make handoff                             4 min 40 s, exit 0

Peak memory of the sign-off target was 11.8 GB. ``make signoff`` built
release 1.0's partition and top, the ECO on the top, and the grade's
partition and top from nothing at eight threads, ran the sign-off command
with the release bars on all four, and every own check of both products.
It exited with 2 because two own checks failed on the grade's top
(`Own checks`_). Both failures were in the checks, not in the layout: the
checks were mended at ``729ac4c`` and ``3d3f0bb`` and run again on the same
layouts in the same folder. Nothing else was run again, and no layout was
rebuilt.

Verdicts
--------

::

   SIGNOFF PASS pfc_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pfc_top_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults
   SIGNOFF PASS pfc_part_fast: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pfc_top_fast: 30 passed; not applicable: frozen, antenna, rebuilt, faults

All four reports say ``release: true`` and list nothing as not run. The
clone stood in a folder with no locked limits beside it, so the first three
runs found nothing to compare their lock with (``N/A lock``). The limits
were put beside the clone while the grade's partition was being signed off,
and the grade's top then passed its lock check (3 of 3). In the same folder
afterwards, ``signoff lock`` gave ``LOCK PASS`` (0 of 46 locked files
missing or changed, 0 pending rows off the locked list) and ``signoff run
signoff/NAME.toml --only lock`` passed 3 of 3 for each of the four
configurations.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - Final DEF
     - MD5
     - As
   * - release 1.0 partition, ``build/pfc_part/final/pfc_part.def``
     - ``3410553371ba8deb``
     - release 1.0, byte for byte
   * - release 1.0 top, ``build/pfc_top/final/pfc_top.def``
     - ``dd9ccb1766eddf2d``
     - release 1.0, byte for byte
   * - release 1.1 patched top, ``build/eco/final/pfc_top.def``
     - ``edf64b7ce922199d``
     - release 1.1, byte for byte
   * - grade partition, ``build/fast/pfc_part/final/pfc_part.def``
     - ``dda98228454ce287``
     - the build recorded in "Closure of the 1.125 GHz grade"
   * - grade top, ``build/fast/pfc_top/final/pfc_top.def``
     - ``cf173cbdee8e6c3b``
     - the build recorded in "Closure of the 1.125 GHz grade"

Figures of both grades
----------------------

From the four sign-off reports of this run. Slacks are the worst over the
modes, setup at SS and hold at FF; power is the workload's at TT.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1, 941 ps
     - Grade, 888 ps
   * - partition setup, SS
     - +83.1 ps
     - +8.5 ps
   * - partition hold, FF
     - +12.7 ps
     - +12.8 ps
   * - top setup, SS
     - +17.7 ps
     - +11.9 ps
   * - top hold, FF (``shift``)
     - +9.6 ps
     - +12.0 ps
   * - partition power, static drop
     - 37.27 mW, 0.41% (at ``u_ref.u_macro``)
     - 38.56 mW, 0.32% (at ``u_ref.u_macro``)
   * - top power, static drop
     - 184.47 mW, 1.73% (VSS, inside ``u_part3``)
     - 191.50 mW, 1.28% (VDD, at ``u_evict_queue.u_mem.u_macro_high``)
   * - of which memories and partitions
     - 173.76 mW
     - 179.93 mW
   * - clock arrival of ``clk``, top registers, SS, TT, FF
     - 387.4, 275.7, 211.9 ps
     - 410.1, 289.5, 220.4 ps
   * - clock arrival of ``clk``, partition, SS, TT, FF
     - 196.5, 139.4, 106.9 ps
     - 198.1, 140.5, 107.8 ps
   * - top clock skew, port skew, clock slew at TT
     - 38.3, 22.2, 28.2 ps
     - 25.0, 16.2, 25.0 ps
   * - partition clock skew, clock slew at TT
     - 12.3, 25.9 ps
     - 10.9, 24.8 ps
   * - synthesized cells, top and partition
     - 19,326 and 4,080
     - 19,340 and 4,083
   * - placed cells, top and partition
     - 31,858 and 5,985
     - 31,742 and 6,067
   * - cell area, top and partition
     - 4,279 and 945 um2
     - 4,294 and 958 um2
   * - wire length, top and partition
     - 368,988 and 94,597 um
     - 379,890 and 93,772 um
   * - mutants caught, all and control, top
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20
   * - mutants caught, all and control, partition
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20
   * - lines and branches covered, top
     - 100%, 99.5%
     - 100%, 99.5%
   * - mixed throughput, distinct throughput, latency
     - 944, 1000 per kilocycle, 10 cycles
     - 946, 1000 per kilocycle, 10 cycles
   * - march with ring polling (bench), top
     - 5,254 cycles
     - 5,226 cycles
   * - outline, top and partition
     - 112,403.6 and 13,241.0 um2
     - 112,403.6 and 13,241.0 um2

The grade's bench figures are release 1.1's bench at the grade's clocks:
the ring clock stays at 8 ns, so the bench's ring accesses take a
different number of core cycles and its mixed throughput and march with
polling move by a few cycles. The design's own ``MBIST_CYCLES`` (5,125) is
the same in both.

Own checks
----------

Release 1.1, in the run itself:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-pfc_part``, ``check-final-pfc_part``, ``scan-pfc_part``
     - 9 and 9 passed; every chain returned its pattern
   * - ``eco-checks``: ``check-final-pfc_top``
     - 17 passed (26 chains, longest 554, SLVT 0)
   * - ``eco-checks``: ``scan-pfc_top``
     - every chain returned its pattern
   * - ``eco-checks``: ``flat``
     - PASS: func and mbist +23.7 ps setup (SS), +10.8 ps hold (FF);
       shift +9.5 ps hold (FF)
   * - ``eco-checks``: ``budgets``, ``readpath``
     - every port budget holds at SS and FF; 558 and 256 read data pins,
       0 faults
   * - ``eco-checks``: ``mbist-exceptions``, ``clock-tree``, ``xcheck``
     - PASS (partition none, top its six crossing bounds); measured; PASS,
       0 unknowns

The grade, in the run itself unless the row says otherwise:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-pfc_part``, ``check-final-pfc_part``
     - 9 and 9 passed; utilization 0.552, SLVT 0 of 6,067
   * - ``scan-pfc_part``
     - every chain returned its pattern (346 and 347 flops)
   * - ``check-final-pfc_top``
     - 17 passed: channels 11.07 um, nothing over the notch, every pin group
       on its stretch, 26 chains (longest 535), SLVT 2,819 of 31,613
       (8.9%)
   * - ``scan-pfc_top``
     - failed in the run: the simulation's cell models held RVT and LVT
       only, and the grade's top has SLVT cells. After ``3d3f0bb`` every
       chain returned its pattern (16 partition chains of 346 and 347,
       nine top chains of 531 to 535, the ring chain of 65)
   * - ``flat``
     - PASS: func and mbist +2.5 ps setup (SS), +12.3 ps hold (FF); shift
       +12.3 ps hold (FF), +5,307.4 ps setup (SS)
   * - ``budgets``
     - every port budget holds at SS and FF
   * - ``readpath``
     - failed in the run: 35 read data pins of the eviction queue reach a
       flop through a pair of inverters that setup repair put on the wire,
       and the check followed buffers and delay cells only. After
       ``729ac4c``, which follows inverters and fails a flop reached
       through an odd number of them: 558 and 256 read data pins, 0
       faults, 113 repeaters on the eviction queue's read data
   * - ``mbist-exceptions``
     - PASS, partition none, top its six crossing bounds
   * - ``clock-tree``
     - ``clk`` 383.2 to 434.5 ps (SS), 206.8 to 232.8 ps (FF); skew 51.4
       and 26.0 ps
   * - ``xcheck``
     - PASS, 0 unknowns
   * - hand-off, ``abstract-pins``
     - 517 pins equal in name, direction, use, layers and shapes to release
       1.1's abstract

The two mended checks were also run on release 1.0's and 1.1's layouts
after the change, with the results above, and each still fails on its bad
input (``tests/cases/readpath_gate.v``, ``tests/cases/readpath_inverter.v``
with one inverter in front of a flop, ``tests/cases/scan_chains_long.rpt``).

Hand-off
--------

``make handoff`` wrote release 1.1's files into ``build/handoff`` (34 files
at ``8db9416``, clean tree) and the grade's into ``build/fast/handoff``
(35 files, the 35th the abstract pin report). Every view read back (444 of
444 partition pins at each corner, 515 of 515 top pins), the top's abstract
check passed 6 of 6 in both, and the notch was closed on 20 layers.

The wrapper comparison of the grade's top view with its sign-off, from the
reference register, in ps:

.. csv-table::
   :header: "Corner", "Paths", "Check", "Sign-off", "View", "Difference"

   SS, port to register, setup, +11.9, +11.4, -0.5
   SS, port to register, hold, +50.3, +52.3, +2.0
   SS, register to port, setup, +39.9, -13.5, -53.4
   SS, register to port, hold, +124.3, +71.2, -53.1
   FF, port to register, setup, +155.6, +155.7, +0.1
   FF, port to register, hold, +13.0, +19.6, +6.6
   FF, register to port, setup, +203.9, +184.6, -19.3
   FF, register to port, hold, +55.1, +27.3, -27.8

The view is pessimistic on outputs, as release 1.1's (44 ps at SS), and by
up to 53 ps at SS in the grade, so timed from the reference register it
reads -13.5 ps on an output where sign-off reads +39.9 ps. The cause was not
traced in this run.

The grade again from empty
--------------------------

After the mended checks, a fresh clone of ``43a5545``, with an empty build
folder, the locked limits beside it and an empty ``HOME``, ran::

   make signoff-fast SIGNOFF_FLAGS=--release     1 h 55 min 45 s, exit 0

Peak memory was 10.4 GB. It built the same two DEFs (``dda98228454ce287``,
``cf173cbdee8e6c3b``) and gave::

   SIGNOFF PASS pfc_part_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pfc_top_fast: 30 passed; not applicable: frozen, antenna, rebuilt, faults

with the lock check passed in both. Every own check of the grade passed in
the run itself: layout checks 9, 9 and 17 passed, every scan chain
returned its pattern (30 chains, the partition's four included), flat
timing PASS (+2.5 ps setup at SS, +12.3 ps hold at FF), every port budget
held, 558 and 256 read data pins with 0 faults, the MBIST exceptions PASS
and the four-state reset check PASS. ``make GRADE=fast handoff`` followed;
its result was not read before this record was written.

Unchecked
---------

- The run's exit status was 2, and the two mended checks were run again by
  hand, not by a second whole run from empty.
- The first three sign-off runs compared no lock (above).
- ``make GRADE=fast port-paths-pfc_part port-paths-pfc_top`` is not part of
  ``make signoff``. Run afterwards on these layouts, it failed on both
  levels: 2 of 40 partition paths and 17 of 40 top paths differ from
  sign-off by more than 5 ps (run record "Port paths in the flow and in
  sign-off", with each gap's cause where it is known).
- The grade's pictures (``doc/pfc_part_fast_routed.png``,
  ``doc/pfc_top_fast_placed.png``, ``doc/pfc_top_fast_routed.png``) were
  drawn afterwards in the same folder. The picture scripts now read the
  grade's settings, and since every stage of a level counts the level's
  scripts among its inputs, that change rebuilt the grade's top from its
  floorplan: its final DEF came out byte for byte again
  (``cf173cbdee8e6c3b``).
- The second run above repeats the grade alone, not release 1.1.

- CI (``.ci/run`` with an empty ``HOME`` on a clean clone of ``43a5545``)
  passed 16 of 16 steps in 13 min 18 s.
- Everything listed as open in the README holds for this release too.
