Release 1.3
===========

Release 1.3 signs off three products: release 1.1 (``pfc_part`` and the
patched top ``pfc_top_eco``), the 1.125 GHz grade (``pfc_part_fast`` and
``pfc_top_fast``) and the rectangular derivative (``pfc_top_rect``, a new
top around release 1.1's partition as built). A fresh clone of commit
``70ab18b``, with the locked limits beside it from the start, an empty
build folder and an empty ``HOME``, ran::

   make signoff SIGNOFF_FLAGS=--release     2 h 36 min 45 s, exit 0
   make handoff                             5 min 39 s, exit 0

``make signoff`` ran the grade's line (both levels built afresh, their
sign-off and own checks) beside the line of release 1.1 (release 1.0's
levels, the ECO, their sign-off and own checks) and then the derivative (its
top, its sign-off and own checks), each line logging to a file of its own.
Both levels' layout sessions ran at eight threads. The machine's memory in
use, sampled every 30 s, peaked at 28.0 GB while the tops of release 1.1 and
the grade were signed off side by side. The largest single process took 11.7 GB (``time -v`` of ``make signoff``).
The run fits a session with more than five hours to spare.

Verdicts
--------

::

   SIGNOFF PASS pfc_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pfc_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS pfc_part_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pfc_top_fast: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS pfc_top_rect: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every report says ``release: true`` and lists nothing as not run. Every
run passed its lock check, since the limits stood beside the clone from the
start.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - Final DEF
     - MD5
     - As
   * - release 1.0 partition, ``build/pfc_part/final/pfc_part.def``
     - ``3410553371ba8deb``
     - release 1.0, byte for byte; the derivative's partition
   * - release 1.0 top, ``build/pfc_top/final/pfc_top.def``
     - ``dd9ccb1766eddf2d``
     - release 1.0, byte for byte
   * - release 1.1 patched top, ``build/eco/final/pfc_top.def``
     - ``edf64b7ce922199d``
     - release 1.1, byte for byte
   * - grade partition, ``build/fast/pfc_part/final/pfc_part.def``
     - ``dda98228454ce287``
     - release 1.2, byte for byte
   * - grade top, ``build/fast/pfc_top/final/pfc_top.def``
     - ``cf173cbdee8e6c3b``
     - release 1.2, byte for byte
   * - derivative top, ``build/rect/pfc_top/final/pfc_top.def``
     - ``1d0fe1d9f0b6701a``
     - the closure build (runs/rect_closure.rst), byte for byte

The derivative's figures therefore equal its closure build's, and its
sign-off's record check compared them with the row in runs/signoff.csv.

The derivative
--------------

Beside release 1.1's figures, from the sign-off runs of this release run
and the own checks in it:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (L)
     - Derivative (rectangle)
   * - Die area
     - 84,302.7 um2 of L, 112,403.6 um2 box
     - 83,085.0 um2
   * - Setup at SS, top sign-off
     - +17.7 ps
     - +33.1 ps
   * - Hold at FF, top sign-off
     - +9.6 ps
     - +10.0 ps (``shift``), +10.2 ps (``func``)
   * - Flat, every mode
     - +24.1 ps setup (SS), +10.8 ps hold (FF), +9.5 ps in ``shift``
     - +29.9 ps setup (SS), +10.1 ps hold (FF)
   * - Power (typical, workload)
     - 184.47 mW
     - 184.83 mW
   * - Static drop, top
     - 1.73%
     - 1.83% VDD, 1.69% VSS
   * - SLVT cells
     - 0
     - 0
   * - Top cells
     - 31,729
     - 26,441
   * - Wire length
     - see release 1.1's record
     - 400,685 um
   * - Mean clock arrival of ``clk``, all registers of both levels, SS / FF
     - 375.3 / 205.8 ps (``clock-tree``)
     - 379.7 / 200.5 ps (``clock-tree``)
   * - ``ring_clk`` against ``clk`` at SS, top sign-off
     - the grade's L: 122.6 against 410.1 ps
     - 391.7 against 386.7 ps
   * - Ring to core, worst path at SS
     - see the grade's 853.4 ps, 680.9 ps of delay cells, for the L
     - 207.7 ps, no delay cell
   * - Ready inputs, worst setup at SS
     - see the grade's 52.6 ps of delay cells on ``lkp_rsp_ready``
     - +31.1 ps (``lkp_rsp_ready``) and +29.9 ps (``evict_ready``), no
       delay cell

The composition figures come from ``make composition`` on the closure
build, whose DEF this run reproduced (runs/rect_closure.rst). Release 1.1's
flat figures changed by 0.4 ps of setup from release 1.2's record (+23.7)
because the flat checks now time gates with joined inputs as sign-off does.

Own checks
----------

Every own check passed on every product in the run:

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.1
     - Grade
     - Derivative
   * - layout checks (partition placed and final, top final)
     - 9, 9 and 17 passed
     - 9, 9 and 17 passed
     - 19 passed
   * - scan shift
     - 30 chains as expected
     - 30 chains as expected
     - 26 chains as expected
   * - flat timing
     - PASS, +24.1 / +10.8 ps
     - PASS, +2.5 / +12.3 ps
     - PASS, +29.9 / +10.1 ps
   * - partition budgets in every instance
     - hold at SS and FF
     - hold at SS and FF
     - hold at SS and FF
   * - memory read paths
     - 558 and 256 pins, 0 faults
     - 558 and 256 pins, 0 faults
     - 558 and 256 pins, 0 faults, 0 repeaters
   * - MBIST exceptions
     - PASS
     - PASS
     - PASS
   * - clock tree over both levels, SS
     - 363.9 to 420.7 ps
     - 383.2 to 434.5 ps
     - 368.0 to 402.4 ps
   * - four-state reset
     - PASS, 0 unknowns
     - PASS, 0 unknowns
     - PASS, 0 unknowns

Hand-off
--------

``make handoff`` wrote release 1.1's, the grade's and the derivative's
files. In the wrapper every top view agreed with its sign-off within 5 ps
at SS, TT and FF for each path kind and check: release 1.1 within 1.3 ps,
the grade within 1.2 ps and the derivative within 1.3 ps. The grade's
abstract had release 1.1's 517 pins (``abstract pins PASS``). The
derivative's manifest lists release 1.1's partition files, whose SHA-256
equal those in release 1.1's hand-off (``pfc_part.def`` ``33d3119179ad3857``,
``pfc_part.gds`` ``4d78674a333383b7``, ``pfc_part.lef`` ``2173ec7195147e4d``).
Each manifest names commit ``70ab18b`` and a clean tree.

Unchecked
---------

- The DRC deck ran on 171 of the derivative's 851 windows, and the memories
  have no layout. Their views are typical only, so every figure that rests
  on them is an estimate.
- The derivative's bumps are taken as the L's 50 um grid from the die's
  corner; the slot's own bump map was not available.
- The port path comparison of the derivative (38 of 40 within 5 ps) and the
  single pin groups of the grade's and release 1.1's views that differ by
  more than 5 ps stay open with their causes (runs/port_view.rst,
  runs/handoff.rst).
- CI (``HOME= bash .ci/run`` on a clean clone of ``5424b39``, the commit
  that added this record) passed 17 of 17 steps in 16 min 24 s.
