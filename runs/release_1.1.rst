Release 1.1
===========

Release 1.1 is commit ``9da7a46``. It adds ``STASH_LEVEL`` (0x0D) and
``EVICT_LEVEL`` (0x0E) as an ECO on release 1.0's routed top (runs/
eco_release_1.1.rst). A fresh clone of it, with an empty build folder, an
empty ``HOME`` and the locked limits beside it, ran::

   make signoff SIGNOFF_FLAGS=--release     55 min 47 s, exit 0
   make handoff                             71 s, exit 0

``make signoff`` built release 1.0's partition and top from nothing at eight
threads, ran the ECO on the top, the sign-off command on the partition and on
the patched top with the release bars, and every check of the project's own
on the partition and on the patched top.

Verdicts
--------

::

   SIGNOFF PASS pfc_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pfc_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

Both reports say ``release: true``. The patched top's record check found its
main figures within 2% of ``runs/signoff.csv``. Release 1.0's final DEFs
came out byte for byte as before (``pfc_part.def`` 3410553371ba8deb,
``pfc_top.def`` dd9ccb1766eddf2d), and the patched top's DEF equalled the one
of the incremental build (``edf64b7ce922199d19fbdb57df76490a``).

Frozen figures and goals
------------------------

Every ``[frozen]`` item passed: ports, pins, pin order, outline, placement
and clock tree with 0 changes beyond the listed exceptions (the 59 removed
cone cells and the 21 new flops on the tree), and no exception matched
nothing.

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Result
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

Equivalence with the patched synthesis passed, and the RTL check against the
patched sources proved every register but 44 ingress points, which rest on
random cycles as at release 1.0.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 top
     - Release 1.1 patched top
   * - setup slack, SS
     - +17.9 ps
     - +17.7 ps
   * - hold slack, FF (``shift``)
     - +9.6 ps
     - +9.6 ps
   * - static drop, worst rail
     - 1.73%
     - 1.73%
   * - power over the workload
     - 184.2 mW
     - 184.5 mW
   * - synthesized cells
     - 19,277
     - 19,326
   * - cell area
     - 4,262 um2
     - 4,279 um2
   * - wire length
     - 366,512 um
     - 368,988 um
   * - mutants caught, all and control
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20
   * - lines and branches covered
     - 100%, 99.5%
     - 100%, 99.5%
   * - clock slew at TT, skew
     - 25.0 ps, 38.7 ps
     - 28.2 ps, 38.3 ps

The partition's figures are release 1.0's (+83.1 ps setup, +12.7 ps hold,
0.41% drop).

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-pfc_part``, ``check-final-pfc_part``
     - 9 passed and 9 passed
   * - ``check-final-pfc_top`` on the patched top
     - 17 passed (26 chains, longest 554, SLVT 0)
   * - ``scan-pfc_part``, ``scan-pfc_top`` on the patched top
     - every chain returned its pattern, chain 18 after 554 clocks
   * - ``flat``
     - PASS: func and mbist +23.7 ps setup (SS), +10.8 ps hold (FF);
       shift +9.5 ps hold (FF)
   * - ``budgets``
     - every port budget holds at SS and FF
   * - ``readpath``
     - 558 and 256 read data pins, 0 faults
   * - ``mbist-exceptions``
     - PASS, partition none, top its six crossing bounds
   * - ``clock-tree``
     - clk 363.9 to 420.7 ps (SS), 197.6 to 235.3 ps (FF), skew 56.8 and
       37.6 ps
   * - ``xcheck`` on the patched sources
     - PASS, 0 unknowns

Hand-off
--------

``make handoff`` took the patched top: 34 files at ``9da7a46`` (clean tree),
every view read back (444 of 444 and 515 of 515 pins), and the notch closed on
20 layers in the top's abstract. The partition's database, DEF, netlist,
parasitics, abstract, timing views and SDCs have the same SHA-256 in the
manifest as in release 1.0's. Its GDS differs in bytes, as every KLayout
write does by its date (runs/tools_split.rst), and its two budget reports
are measured in the patched top.

Unchecked
---------

- The test of the second mutant draw's survivor 5 (runs/bench_release_1.1.rst)
  was added after this run, so the release run's bench did not run it.
- Everything listed as open in the README holds for this release too.
