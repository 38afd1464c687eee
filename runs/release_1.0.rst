Release 1.0
===========

Release 1.0 is commit 5376f82. A fresh clone of it, with an empty build
folder, an empty ``HOME`` and the locked limits beside it, ran::

   make signoff SIGNOFF_FLAGS=--release     38 min 54 s, exit 0
   make handoff                             54 s, exit 0

``make signoff`` built both levels to GDS from nothing at eight threads, ran
the sign-off command at the partition and then at the top with the release
bars, and then every check of the project's own. The commits after 5376f82
add records, documents, pictures, one bench case and clean-ups of the check
scripts and of the stitch stage; both levels rebuilt after them gave the
same final DEFs.

Verdicts
--------

::

   SIGNOFF PASS pfc_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pfc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both reports say ``release: true`` and list nothing as not run. The outline
goals held, 13,241.0 um2 for the partition (at most 13,241) and
112,403.6 um2 for the top's bounding box (at most 112,404). The record check
found every main figure within 2% of ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``pfc_part``
     - ``pfc_top``
   * - setup slack, SS
     - +83.1 ps
     - +17.9 ps
   * - hold slack, FF
     - +12.7 ps
     - +9.6 ps
   * - static drop, worst rail
     - 0.41% (limit 0.5%)
     - 1.73% (limit 2.5%)
   * - power over the workload
     - 37.3 mW
     - 184.2 mW, partitions included
   * - synthesized cells, registers
     - 4,080, 1,387
     - 19,277, 4,861 (35,565 over all levels)
   * - mutants caught, all and control
     - 27 of 30, 19 of 20
     - 29 of 30, 18 of 20
   * - lines and branches covered
     - 100%, 100%
     - 100%, 99.5%
   * - clock slew at TT, skew
     - 25.9 ps, 12.3 ps
     - 25.0 ps, 38.7 ps
   * - DRC windows drawn
     - 36 of 144
     - 236 of 1,176

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-pfc_part``, placed partition
     - 9 passed, 0 failed (utilization 54.4%, scan enable fanout 31)
   * - ``check-final-pfc_part``, routed partition
     - 9 passed, 0 failed (utilization 55.1%, SLVT 0 of 5,985)
   * - ``check-final-pfc_top``, routed top
     - 17 passed, 0 failed (channels 11.07 um, nothing over the notch, every
       pin group on its stretch, M8 and M9 supply only, 26 chains of at most
       533 flops, SLVT 0 of 31,596)
   * - ``scan-pfc_part``, ``scan-pfc_top``
     - every chain returned its pattern after its stitched length (346 to
       347 in the partitions, 526 to 533 in the top's core domain, 65 in the
       ring node)
   * - ``flat``
     - PASS. Setup +24.6 ps at SS in ``func`` and ``mbist``, hold +10.8 ps
       at FF, and +9.5 ps in ``shift``
   * - ``budgets``
     - every port budget of every instance holds at SS and FF
   * - ``readpath``
     - 558 partition and 256 top read data pins, each on one flop D pin
   * - ``mbist-exceptions``
     - PASS. The partition holds no exception, the top only its six
       crossing bounds, none on ``clk`` to ``clk`` or through the BIST logic
   * - ``clock-tree``
     - measured. Insertion of ``clk`` over both levels 363.6 to 420.6 ps at
       SS (skew 57.0 ps) and 197.5 to 235.3 ps at FF (skew 37.7 ps). The
       partitions' registers sit 4.0 to 6.2 ps after the earliest top
       register that feeds them at FF, against 30 ps
   * - ``xcheck``
     - PASS. No unknown on a control output once the resets acted, ports
       open 264 core cycles after release

The final DEFs of this build equal, byte for byte, those of the build from
empty at cc6b2ae and of the incremental build of the layout of 13091e0
(``pfc_part.def`` MD5 ``3410553371ba8deb``, ``pfc_top.def`` MD5
``dd9ccb1766eddf2d``).

Hand-off
--------

``make handoff`` wrote 34 files and a manifest at 5376f82 (clean tree). All
six mode SDCs source nothing, name no path of the machine and read back with
every object matched. The views of both levels link the final netlists at
SS, TT and FF with every pin matched (444 of 444, 515 of 515). The top's
abstract passed its six checks (outline, notch closed on 20 of 20 layers,
515 pins on their planned edges and layers, none on the notch, supply on M9,
three straps under each of 32 VDD and 25 VSS pads).

The top's Liberty view, timed in a wrapper with the arrival at the reference
register taken out, came within 1 ps of the top's own sign-off on input
hold and within 9 ps on input setup. It is 6 to 44 ps pessimistic on
outputs. Timed from its clock pin without that offset, the view misses the
outputs by up to 345 ps at SS, because the port budgets count from the
block's mean register clock arrival (355 to 408 ps at SS). The integration
notes state what the chip must do about it.

Not checked
-----------

- The DRC deck drew 36 of 144 windows of the partition and 236 of 1,176 of
  the top. The memories have no layout and stand as their LEF pins.
- The memories' views are typical only and derated by 10%, so every timing,
  power and drop figure that involves them is an estimate.
- The wrapper comparison has no limit, and only the worst path of each
  endpoint is compared.
- No directed bench case timed a sweep clear of an insert's own row between
  the set's read and the victim choice. Such a case was added to
  ``test=races`` after this run (record "Sweep clears against the victim
  choice").
