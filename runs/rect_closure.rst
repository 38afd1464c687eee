Closure of the rectangular derivative
=====================================

The derivative's top, ``pfc_top_rect``, is built in ``build/rect`` around
release 1.1's partition as built (DEF ``3410553371ba8deb``), with ``make
GRADE=rect route-pfc_top gds-pfc_top`` in about six minutes on eight
threads. Each build below started from empty stages of the top. Slacks are
the finish stage's (``finish/slack.rpt``, extracted, each corner as a mode of
its own), delay cells are the HB cells of the final netlist, and the drop is
the planning estimate on the placed grid (``make GRADE=rect drop-pfc_top``).

.. list-table::
   :header-rows: 1

   * - Build
     - Change
     - Setup SS
     - Hold FF
     - Delay cells
     - Cells
     - Result
   * - 1 (``9e2b255``)
     - first trial, release 1.1's settings in the rectangle
     - +19.0
     - +12.7
     - 3,876
     - 30,277
     - all own checks passed but the scan stretches' pins, 4 nm off their
       ends
   * - 2 (not committed)
     - ring tree delayed; each corner's partition latency
     - +17.4
     - +11.2
     - 3,118
     - 29,813
     -
   * - 3 (``8e18edd``)
     - joined inputs timed apart; pins kept inside their stretches
     - +26.6
     - +11.1
     - 3,004
     - 29,261
     - the reviewed trial; sign-off failed ``ir`` (2.8% VDD), ``drc``
       (139 of M6.AUX.3), ``electrical`` (``lkp_req_valid`` without a
       port buffer) and ``record``
   * - 4 (``8594f2f``)
     - input port nets held after the tree
     - +22.6
     - +10.9
     -
     -
     - every input meets a buffer
   * - 5 (``fd832b3``)
     - both memory pairs on the band's lower edge
     -
     -
     -
     -
     - global routing stopped on overflow beside the stash (drop estimate
       2.36%)
   * - 6 (``071557c``)
     - stash at the top, eviction queue on the lower edge, two VDD straps
       on M8 over the band, hold repair of missed ends only
     - +26.0
     - +10.2
     - 484
     - 26,733
     - drop estimate 1.96%
   * - 7 (``c27c195``)
     - M6 straps shifted by 21 tracks
     - +29.4
     - +10.1
     - 589
     - 26,441
     - drop estimate 1.91%; the closure build

Build 3 is the trial that the plan was reviewed on (design review, section
"Release 1.3 review"). Its thinnest margins were hold padding: by default
the hold repair padded ends that already met its 10 ps margin, and at
global route it put some 2,300 delay cells on them. Limited to the ends
that miss, the repair left 589 delay cells, and ``u_part3``'s lookup bus
went from 44.5 to 129.0 ps of budget margin.

The static drop failed at the eviction queue, which stood against the top
of the band 40 um from the nearest VDD bump. The die's height of 228.96 um
loses the bump row at 225 um, so the band is fed from the row at 175 um.
Moving both memory pairs down to that row left too few tracks over the
mouth of the first channel, where the stash stood, and global routing
stopped (build 5). The stash went back to the top, the eviction queue
stayed down, and two VDD straps on M8 now cross the band between the VSS
straps of the row at 200 um.

Own checks on build 7
---------------------

All with ``GRADE=rect``, in ``build/rect``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-final-pfc_top``
     - 19 passed, 0 failed; channels 11.070 um, longest chain 535, scan
       enable fanout 27, SLVT 0 of 26,312
   * - ``scan-pfc_top``
     - all 26 chains at their expected length (346 to 347, 531 to 535, 65)
   * - ``flat``
     - PASS; +29.9 ps setup at SS, +10.1 ps hold at FF, in every mode
   * - ``budgets``
     - every port budget holds at SS and FF; thinnest +94.5 ps setup
       (``u_part0`` ``rst_n``), +4.1 ps hold (``u_part2`` ``res_ins_key``)
   * - ``clock-tree``
     - top registers 382.5 to 402.4 ps at SS, 196.6 to 208.6 ps at FF;
       partitions' means 8.0 to 10.8 ps before the top's at SS
   * - ``readpath``
     - 256 top and 558 partition read pins, 0 faults, 0 repeaters
   * - ``mbist-exceptions``
     - PASS; the top's six are the crossing bounds
   * - ``xcheck``
     - PASS, 0 unknowns
   * - ``composition``
     - ring to core 207.7 ps with no delay cell; ``lkp_rsp_ready`` +31.1
       ps and ``evict_ready`` +29.9 ps at SS with no delay cell

The hold figure of the flat check is +10.1 ps with a gate's joined input
pins timed one arc at a time, as sign-off does. With the layout tool's
default (joined pins switching together) it read +3.2 ps on
``lkp_req_key[83]`` through two AO32 gates.
