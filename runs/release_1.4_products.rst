Release 1.4 base and counter change
===================================

The spare-cell base (``pfc_top_base``) and the counter change on it
(``pfc_top_meco``) were built and signed off one product at a time in the
shared build on 2026-12-25, from commit ``312398f`` with the run list's and
record's changes that this record commits. The release run from a fresh
clone, with six configurations in ``make signoff``, came later and gave the
same layouts and figures (runs/release_1.4.rst).

Builds
------

``make GRADE=rect route-pfc_top gds-pfc_top`` rebuilt release 1.3's
derivative from the stamps of its scan stage on; its DEF came out as
released, ``1d0fe1d9f0b6701a``, and the base's stage now stops on any other.
``make base meco`` then ran both stages at eight threads:

.. list-table::
   :header-rows: 1

   * - Product
     - Stage
     - Wall time
     - DEF (MD5)
     - GDS (SHA-256, two builds)
   * - base
     - spares, tie nets held-routed and spliced, finish
     - about 8 min
     - ``dcacd2af125791d7``
     - ``d1684e6e0637b8f8``
   * - counter change
     - gate patch, changed nets held-routed and spliced, finish, changed
       paths
     - about 4 min
     - ``d88be99922738981``
     - ``f2cd25ecd0a9ec96``

Each stage ran twice from its stamp and gave the same DEF. Each GDS was
streamed a second time by hand into a scratch folder with the same
arguments, and came out byte for byte.

The base's stage timing equals the derivative's closure build: setup +29.7
ps at SS (derivative +29.4 ps), hold +24.1 ps at SS, +10.1 ps at FF. The
first base trial had read +26.9 ps, because its stage extracted before the
constraints had set the kit's resistances (design review, S2).

Only the listed nets change. Between the derivative's DEF and the base's,
the NETS entries of exactly the 35 tie nets differ; between the base's and
the change's, exactly the 170 nets of ``build/meco/patch/nets.txt``. The
components and the whole supply wiring are the same, line for line, in all
three DEFs (``flow/meco/masks.py`` and a comparison of the NETS sections).

Changed masks (``flow/meco/masks.py``, base against change)::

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

Sign-off
--------

The partition's GDS is now written with zero times, so release 1.1's
partition was signed off again on the same DEF: ``signoff run
signoff/pfc_part.toml -j 8 --release`` gave ``SIGNOFF PASS pfc_part: 29
passed``. The first whole runs of both tops, without the release bars,
failed ``frozen`` on the configuration (the base's 35 spare flops count as
new clock pins, and the change's V1 vias carry M1 shapes; see design review
S3) and ``levels`` on the partition's new GDS, and the change's bench failed
until its testbench patches were in. With the configurations mended,
``--only frozen`` passed on both (7 of 7 and 10 of 10), and ``--only power
--record`` renewed the two power figures, which the first runs had taken
without the partition's (35.7 mW).

``signoff run signoff/pfc_top_base.toml -j 6 --release``::

   PASS  frozen       7 of 7 items passed, 333 s
           note: clock_tree: frozen.except allows 35 changes
   PASS  drc          3 of 3 items passed, 4525 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS pfc_top_base: 31 passed; not applicable: antenna, rebuilt, faults

``signoff run signoff/pfc_top_meco.toml -j 6 --release``, beside it::

   PASS  frozen       10 of 10 items passed, 329 s
   PASS  equiv        6 of 6 items passed, 504 s
   PASS  rtl          7 of 7 items passed, 1738 s
   PASS  bench        16 of 16 items passed, 4456 s
   PASS  gatesim      24 of 24 items passed, 5664 s
   PASS  mutants      2 of 2 items passed, 6471 s
   PASS  drc          3 of 3 items passed, 6570 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS pfc_top_meco: 31 passed; not applicable: antenna, rebuilt, faults

The two runs took 75 and 110 min of wall time side by side at six threads
each, the change's longer for its gate-level runs of the counter test
(360,000 cycles). ``gatesim`` runs the bench's whole list on the change's
final netlist, so the counter tests pass on the ECO's netlist as on RTL.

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
   * - Power
     - 184.83 mW
     - 184.83 mW
     - 184.82 mW
   * - Static drop (VDD)
     - 1.83%
     - 1.83%
     - 1.83%
   * - Placed top cells, cell area
     - 26,441, 3,956.8 um2
     - 27,351, 4,081.3 um2
     - 27,351, 4,081.3 um2
   * - Wire length
     - 400,685 um
     - 401,635 um
     - 403,085 um
   * - Frozen figures
     - 
     - 910 cells added (875 spares, 35 ties), 0 removed, resized or moved;
       35 nets rerouted (goal 35)
     - 0 cells added, removed, resized or moved; 170 nets rerouted (goal
       170, the patch's net list)
   * - Clock ``clk``, top mean and spread (``make clock-tree``)
     - 386.9 ps (SS), 201.3 ps (FF)
     - 387.0 ps, 201.3 ps, 35 spare flops left out
     - 387.1 ps, 201.4 ps, 35 spare flops left out
   * - Mutants, coverage
     - 29 and 18 of 30 and 20; 100% and 99.5%
     - the same
     - 29 and 18 (both mutants in the change caught); 100% and 99.5%

Own checks
----------

``make base-checks`` and ``make meco-checks`` ran every own check of the top
and the spare check on both products after their sign-off, at eight threads:
the final layout check (19 passed, 2 not applicable: no notch), the scan
shift through all 26 chains at their lengths, flat timing in every mode
(PASS, figures above), the port budgets (every one holds at SS and FF), the
read paths (558 and 256 read data pins, 0 faults), the MBIST exceptions (0
and 6), the clock tree (measured at SS and FF), the four-state reset check
(0 unknowns; on the change with its patched RTL) and the spare check (11
passed). Both exited 0.

The spare check on the base gave 875 spares and 35 ties in 35 clusters of
the plan's menu, every input on its own tie, no spare on a scan net, every
spare and tie ``dont_touch``, every top register within 20.0 um of a
cluster (27.2 um rectilinear, ``u_lookup_ingress.ingress_key[48]``) and a
free spare of each of the 18 kinds within 21.5 to 27.8 um of every top
register. On the change: 817 free, 58 used (exactly those of the mapping,
no input left on a tie), 18 kinds still free. ``tests/cases/broken_spares.tcl``
breaks a copy of the base in eight ways and fails all 11 rows;
``tests/cases/clock_tree_loose_spare.sed`` takes one spare flop's clock off
its tie and fails the clock-tree check. The clock-tree check's reports of
release 1.3's derivative were the same line for line before and after it
learnt to leave out spare flops.

The change's cone comparison (``make meco-cones``) found exactly the 64
counter flops changed among 3,555 points, 3,491 proved equal, none
undecided.

Changed paths and port paths
----------------------------

``make meco-paths`` times the 64 counter endpoints again on sign-off's
extraction of the same layout::

   setup at SS: sign-off's extraction +8.3 to +24.2 ps against the stage (largest at u_ctrl.u_regs.insert_count[0]$_SDFF_PP0_/D); worst 42.8 ps into u_ctrl.u_regs.lookup_count[15]$_SDFF_PP0_/D
   hold at FF: sign-off's extraction -1.4 to -0.1 ps against the stage (largest at u_ctrl.u_regs.evict_count[0]$_SDFF_PP0_/D); worst 48.4 ps into u_ctrl.u_regs.lookup_count[13]$_SDFF_PP0_/D

The worst setup into the counters on sign-off's extraction, 42.8 ps, is the
sign-off's own ``func`` SS figure for that endpoint. The stage reads up to
24.2 ps less: its path into ``INSERT_COUNT``'s bit 0 runs from the core
reset through five buffers and the keep term, and each stage of it reads a
few picoseconds slower on the flow's extraction, which gives wires about 8%
more capacitance than sign-off's (runs record "Port paths in the flow and in
sign-off"). The stage is pessimistic throughout; it was not corrected by
layer.

``make GRADE=rect TOP_BUILD=build/meco TOP_SIGNOFF=pfc_top_meco
CHECK_SETTINGS=flow/check/release_1.4_settings.tcl port-paths-pfc_top``:
38 of the 40 worst port paths agree within 5 ps. The two others are the
derivative's own, ``lkp_rsp_ready`` setup at SS into the merge queue, 5.3
and 5.6 ps pessimistic in the flow for the same cause (5.7 and 6.1 ps in
release 1.3). The check exits 1 on them.

Hand-off
--------

``make handoff-meco`` wrote ``build/meco/handoff`` in 146 s: the top's
files and views, release 1.1's partition files (the partition GDS with its
new zero-time checksum ``2000c3091826cf10``, the DEF and views as
released), the spare list, the ``dont_touch`` file, the changed masks and
the base's DEF and GDS, 39 files in the manifest. Every view read back, and
84 of 84 pin groups of the top's view agreed with sign-off within 5 ps.

CI without the lock beside it
-----------------------------

A clean clone of ``5817f9f`` in a folder with no ``shared`` beside it ran
``HOME= bash .ci/run``: 19 passed, 1 failed, in 22 min 50 s under the load of
two sign-off runs. The lock check said "not applicable" in every step, and
the one failure was the change's bench, whose testbench patches were not
committed yet. A second clean clone, of ``8cef835``, in the same state gave
20 passed, 0 failed in 25 min 42 s, with the base and the change rebuilt
beside it (their DEFs came out as above). The change's bench took 1,326 s,
about 21 min of it compiling the testbench, and is the longest step. A
third run, of ``75e6a78`` on a quiet machine with that bench started first,
was still in it after 23 min, so the bench left CI; it runs in the change's
sign-off.

Not checked
-----------

- In these runs, the release run from a fresh clone (``make signoff`` over
  six configurations and ``make handoff``) was not made, nor ``make
  handoff`` as a whole; both came later, in three lines, and are recorded
  in runs/release_1.4.rst.
- Release 1.0's to 1.3's six DEFs were not all rebuilt in this session. The
  derivative's came out as released; the partition's, release 1.0's,
  release 1.1's and the grade's were read from the build, where their MD5s
  equal the released ones.
- The base and the change were judged against 25 um of straight-line reach;
  rectilinear, the farthest register of the lookup ingress stands 27.2 um
  from its cluster.
- One mutant outside the change survived a second draw of the bench
  (``~clearing`` stuck at 1 in ``u_part2``'s clock-hand write), with no test
  added for it.
