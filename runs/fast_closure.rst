Closure of the 1.125 GHz grade
==============================

The grade started from release 1.0's floorplan and settings at 888 ps
(runs/fast_trial.rst). Each miss below was found on a routed layout, by the
flow's own report, flat timing (``make GRADE=fast flat``) or a sign-off run
with ``--only timing`` or ``--only power,ir``, and fixed at its cause in the
grade's own files. Every layout of the grade builds in about three minutes,
so each fix was judged on a full build, with placement and global route read
first. Slacks are in ps, setup at SS and hold at FF.

Misses and fixes
----------------

.. list-table::
   :header-rows: 1

   * - Commit
     - Miss
     - Cause
     - Fix
     - After
   * - 79fd178
     - flat shift hold -418.4 at SS (``ring_rst_n`` into
       ``u_ctrl.u_core_ring_reset_sync.first_stage``)
     - the shift-mode reset input delays were set in the top's tree stage
       only, and a later setup repair took the hold delay out again
     - the grade's flow SDC holds them in every stage from the tree on
     - flat shift hold +31.0 SS, -3.9 FF
   * - 863b33d
     - sign-off shift hold -8.6 at FF (``u_ctrl.u_ring_node.address[15]``
       into ``access_address[15]``)
     - the ECO stage repaired setup at SS alone and resized 121 cells, which
       took 17 ps of hold from a ring-to-core crossing that this session does
       not see
     - the grade skips that stage (``eco_setup_margin 0``)
     - flow hold +13.4 at FF kept
   * - 10d90db
     - both levels synthesized for area
     - the grade's SDCs source their level's files from the folder beside
       them, which synthesis may not read, so no clock reached it
     - synthesis reads the constraints folder too (tools change)
     - synthesis "888 ps missed by 5 ps"; release DEFs unchanged
   * - 62f5952
     - sign-off setup -24.5 (``ins_key[73]`` into
       ``u_insert_ingress.head_key[73]``), flow -6.6
     - the capture registers sat 148 um up the channel between ``u_part1``
       and ``u_part2``, and hold repair had put a delay cell (158 ps at SS)
       on that wire
     - a placement region for ``head_key`` and ``head_action`` in the strip
       below the partitions at the insert pins
     - sign-off slack check 54 of 54 on the top; flow +14.0
   * - b1e47f2
     - partition static drop 0.53% VDD, 0.56% VSS at a clock leaf
       (``clkbuf_leaf_10_clk``), limit 0.5%
     - M5 and M6 straps at a 5.4 um pitch, with the faster clock's current
     - straps packed to the top's 2.7 um pitch
     - 0.32% and 0.31%
   * - f03a601
     - flow port paths 15 to 28 ps off sign-off
     - see runs/port_view.rst
     - each corner a mode of its own, port delays from sign-off's
       reference register
     - partition within 4.1 ps
   * - e7e0932
     - 491 of the top's 515 signal pins away from release 1.1's
     - the pin placer chose slots for the grade's own netlist
     - the grade's floorplan puts every pin back on release 1.1's layer,
       shape and location (``make grade-pins`` lists them)
     - ``make abstract-pins`` passes
   * - e7e0932
     - flow -2.0 (``evict_ready`` into
       ``u_evict_queue.u_output.out_data[12]``) once the pins were back
     - ``evict_ready`` enables 522 registers about 150 um up the channel
       between ``u_part2`` and ``u_part3`` from its pin
     - SLVT loaded for the top's repair
     - flow +11.0; SLVT 2,819 of 31,613 cells (8.9%)

Tried and dropped
-----------------

- A region for the eviction queue's 519 output registers in the strip and
  the lower half of the channel between ``u_part2`` and ``u_part3`` (on
  e7e0932's inputs). Placement went from +6.2 to -186.9 ps and global
  routing stopped with an overflow, so the channel cannot take them.
- A lower partition budget for the static test pins (500 ps into the
  partition, 150 ps at the top). Sign-off's configurations hold those ports
  to 600 and 250 ps, so it fails their SDC check (review finding G3).

Result
------

On commit 202688a (the layout inputs of e7e0932), with ``make GRADE=fast
route-pfc_part route-pfc_top``: partition DEF dda98228454ce287, top DEF
cf173cbdee8e6c3b. The flow's finish stage reads +11.0 setup and +12.3 hold
at the top. ``make GRADE=fast flat`` passes every mode (+2.5 setup at SS,
from a partition's scan output to ``scan_out[13]``; +12.3 hold at FF), and
every partition port budget holds at both corners. The partition's sign-off
(``signoff run signoff/pfc_part_fast.toml -j 8 --record``) gave SIGNOFF PASS
with +8.5 setup and +12.8 hold, 0.32% drop and 38.6 mW. The top's sign-off
(``signoff run signoff/pfc_top_fast.toml -j 8 --record``) gave SIGNOFF PASS
with +11.9 setup and +12.0 hold, 1.28% drop and 191.5 mW. The release run of
release 1.2 (runs/release_1.2.rst) built the same two DEFs from empty and
gave the same figures.

The partition's flow still reads about -53 ps at SS on ``mbist_mode`` into
the memories through the collar multiplexers, paths that the flow times
because its SDC leaves ``mbist_mode`` free and that no sign-off mode times
at the core clock. The repair spends effort there to no purpose.
