Runs
====

One row per layout run that decided something. Slacks are in ps at the slow
corner with the flow SDC (5% derates, 10% on the memories, 28 ps of setup
uncertainty), on placement estimates with ideal clocks. Figures that rest on
the typical-only memory views are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
   * - `First placement <pfc_part_first_placement.rst>`_
     - ``pfc_part``
     - detailed placement
     - 0
     - 0
     - not timed
     - 0.10 (placement density)
     - not routed
     - 937 of 6657 with macros
   * - `Reference memory at mid-height <pfc_part_first_placement.rst>`_
     - ``pfc_part``
     - detailed placement
     - +10.8
     - 0
     - not timed
     - 0.10 (placement density)
     - not routed
     - 5,439 cells, 54.4% utilization
   * - `Top, first grid <pfc_top_first_placement.rst>`_
     - ``pfc_top``
     - detailed placement
     - -408.7 (``clk`` +11.2)
     - -25,712
     - not timed
     - not routed
     - not routed
     - 4,641 of 58,795 with blocks and memories
   * - `Top, denser M5 to M7 straps <pfc_top_first_placement.rst>`_
     - ``pfc_top``
     - detailed placement
     - -411.1 (``clk`` +11.3)
     - -25,526
     - not timed
     - 0 (global route)
     - not routed
     - 4,641 of 58,795 with blocks and memories
   * - `Partition routed, first sign-off <pfc_part_route.rst>`_ (commit ea84b72)
     - ``pfc_part``
     - sign-off, FAIL (electrical, ir, gatesim, record)
     - +86.1 (sign-off, SS)
     - 0
     - +10.8 (FF)
     - 0 (global route, 15% held back)
     - 0
     - 935, 5,787 cells, 55% utilization
   * - `Input buffers, wider memory straps <pfc_part_route.rst>`_ (commit bcd25fa)
     - ``pfc_part``
     - sign-off, OPEN (gatesim)
     - +85.5 (sign-off, SS)
     - 0
     - +14.8 (FF)
     - 0 (global route, 10% held back)
     - 0
     - 960, 6,114 cells, 55% utilization
   * - `Top on the partition's views <pfc_top_route.rst>`_
     - ``pfc_top``
     - detailed placement
     - +38.9
     - 0
     - not timed
     - not routed
     - not routed
     - 58,490 with blocks and memories
   * - `Top, crosstalk buffers around blocks <pfc_top_route.rst>`_
     - ``pfc_top``
     - global route
     - -1.7 (propagated clocks)
     - -6.1
     - +10.8 (FF)
     - 3 edges over (10% held back)
     - not routed
     - 8,682 buffers added at global route
   * - `Top routed <pfc_top_route.rst>`_ (commit 7f35186)
     - ``pfc_top``
     - GDS, flat shift hold -372.0
     - +10.6 (extracted)
     - 0
     - +14.7 (FF)
     - 0 (5% held back)
     - 0
     - GDS placed ``u_part0`` wrong
   * - `Reset pins repaired for shift <pfc_top_flat_budgets.rst>`_ (commit ae75544)
     - ``pfc_top``
     - GDS, budgets -49.4
     - +10.9 (extracted)
     - 0
     - +14.6 (FF)
     - 0 (5% held back)
     - 0
     -
   * - `Partition budgets in the top's flow <pfc_top_flat_budgets.rst>`_ (commit 14bb2e6)
     - ``pfc_top``
     - GDS, flat and budgets pass
     - +10.7 (extracted)
     - 0
     - +12.1 (FF)
     - 0 (5% held back)
     - 0
     - 4,259 of 58,413 with blocks and memories, 31,471 cells
   * - `Gate-level runs with assertions held until reset <pfc_part_route.rst>`_ (commit 738e454)
     - ``pfc_part``
     - sign-off, PASS
     - +85.5 (sign-off, SS)
     - 0
     - +14.8 (FF)
     - 0 (global route, 10% held back)
     - 0
     - 960, 6,114 cells, 55% utilization
   * - `Top, memory clock buffers and packed memory straps <pfc_top_signoff.rst>`_ (commit 2aa9ca5)
     - ``pfc_top``
     - sign-off, FAIL (rtl, crossings, drc)
     - +20.3 (sign-off, SS)
     - 0
     - +9.0 (sign-off, FF)
     - 1 edge over the adjusted capacity, none short (5% held back)
     - 0 router, 13,302 ``M4.W.3`` inside the partitions
     - 4,206, 30,047 cells
   * - `Narrow memory straps <pfc_part_route.rst>`_ (commit 360e1c9)
     - ``pfc_part``
     - sign-off, PASS
     - +82.4 (sign-off, SS)
     - 0
     - +13.7 (FF)
     - 0
     - 0
     - 952, 6,004 cells, 55% utilization
   * - `Top on narrow partition straps <pfc_top_signoff.rst>`_ (commit 751d821)
     - ``pfc_top``
     - sign-off, PASS
     - +28.1 (sign-off, SS)
     - 0
     - +14.3 (FF)
     - 0
     - 0
     - 4,160, 19,331 cells synthesized
   * - `Whole sign-off from make <make_signoff.rst>`_ (commit 05b6800)
     - both levels
     - sign-off, PASS at both levels
     - +28.1 top, +82.4 partition, +21.1 flat (SS)
     - 0
     - +13.7 partition, +14.3 top, +13.9 flat (FF)
     - 0
     - 0
     - as the rows above
   * - `Hand-off views <handoff.rst>`_ (commit 33a9de4)
     - both levels
     - hand-off, every view read back; sign-off of the top's slack alone, PASS
     - +17.9 top (sign-off, SS)
     - 0
     - +9.6 top (sign-off, shift at FF)
     - not judged
     - not judged
     - as routed

   * - `Memory column, retimed entry removed <pfc_top_closure.rst>`_ (commit f087800)
     - ``pfc_top``
     - sign-off, FAIL (slack, levels, record)
     - -4.3 (sign-off, SS, ``ins_action[7]``)
     - -4.3
     - +15.0 (FF)
     - 0
     - not finished
     - 4,232
   * - `Setup margin 25 ps <pfc_top_closure.rst>`_
     - ``pfc_top``
     - routed, not signed off
     - -0.9 (flow, SS)
     - -1.7
     - +15.2 (flow, FF)
     - 0
     - not run
     - not read
   * - `ECO stage and scan enable limit <pfc_top_closure.rst>`_ (commit 5376f82, layout of 13091e0)
     - both levels
     - sign-off, PASS at both levels
     - +17.9 top, +83.1 partition (SS)
     - 0
     - +9.6 top, +12.7 partition (FF)
     - 0
     - 0
     - 4,262 top, 945 partition

   * - `Release 1.0 <release_1.0.rst>`_ (commit 5376f82, fresh clone, empty build)
     - both levels
     - sign-off with the release bars, PASS at both levels; every own check and the hand-off pass
     - +17.9 top, +83.1 partition, +24.6 flat (SS)
     - 0
     - +9.6 top, +12.7 partition, +9.5 flat (FF)
     - 0
     - 0
     - 4,262 top, 945 partition
   * - `Layout tool's own steps behind plain names <tools_split.rst>`_ (commit c736eec, empty build)
     - both levels
     - GDS, final DEFs equal to release 1.0's byte for byte; every own check as before
     - +12.6 top, +14.4 partition (flow, SS)
     - 0
     - +10.8 top, +12.5 partition (flow, FF)
     - 0 (same DEFs)
     - 0
     - 4,262 top, 945 partition (same DEFs)
   * - `Release 1.1 ECO <eco_release_1.1.rst>`_ (commit 4135359 and later, incremental build)
     - ``pfc_top`` patched
     - ECO stage to GDS in about 70 s; sign-off of the patched top passed every layout and logic check once the GDS merge placed ``u_part0`` right
     - +16.5 (sign-off, SS)
     - 0
     - +9.6 (sign-off, FF)
     - 0
     - 0
     - 4,279 top (sign-off)
   * - `Release 1.1 <release_1.1.rst>`_ (commit 9da7a46, fresh clone, empty build)
     - ``pfc_part``, patched ``pfc_top``
     - sign-off with the release bars, PASS for ``pfc_part`` and ``pfc_top_eco``; every own check and the hand-off pass
     - +17.7 top, +83.1 partition, +23.7 flat (SS)
     - 0
     - +9.6 top, +12.7 partition, +9.5 flat (FF)
     - 0
     - 0
     - 4,279 top, 945 partition
   * - `Trial of the 1.125 GHz grade <fast_trial.rst>`_ (commit 79fd178 and timed synthesis, empty build)
     - ``pfc_part_fast``, ``pfc_top_fast``
     - GDS at both levels with release 1.0's floorplan and settings; flat timing and budgets pass
     - -67.2 partition at global route (``mbist_mode``, no sign-off mode), +60.1 partition registers, +15.0 top routed, +16.2 flat (SS)
     - -28,680.9 partition at global route, 0 top
     - +9.9 partition, +7.4 top and flat (FF)
     - not read
     - not read
     - 19,348 top cells, 4,088 partition cells (synthesis)
   * - `Closure of the 1.125 GHz grade <fast_closure.rst>`_ (commits 79fd178 to e7e0932, incremental builds)
     - ``pfc_part_fast``, ``pfc_top_fast``
     - GDS and sign-off at both levels, PASS
     - +8.5 partition, +11.9 top, +2.5 flat (sign-off and flat timing, SS)
     - 0
     - +12.8 partition, +12.0 top, +12.3 flat (FF)
     - 0
     - 0
     - 4,294 top, 958 partition (sign-off)
   * - `Port paths in the flow and in sign-off <port_view.rst>`_ (commits 79fd178, f3637d6 and the release run)
     - ``pfc_part_fast``, ``pfc_top_fast``
     - finish stage against sign-off, ten worst port paths a corner and check
     - partition within 4.7 but two hold paths at 6.2; top within 2.0 on the ready inputs, partition ``scan_out`` paths up to 284 worse in the flow
     - not read
     - six input hold paths 5.7 to 9.5 apart at the top
     - not read
     - not read
     - as the closure
   * - `Release 1.2 <release_1.2.rst>`_ (commit 8db9416, fresh clone, empty build)
     - ``pfc_part``, patched ``pfc_top``, ``pfc_part_fast``, ``pfc_top_fast``
     - sign-off with the release bars, PASS for all four; two own checks of the grade's top failed in the checks and passed after 729ac4c and 3d3f0bb on the same layouts; hand-off passes
     - release 1.1 as before; grade +11.9 top, +8.5 partition, +2.5 flat (SS)
     - 0
     - grade +12.0 top, +12.8 partition, +12.3 flat (FF)
     - 0
     - 0
     - 4,294 top, 958 partition (grade)
   * - `Closure of the rectangular derivative <rect_closure.rst>`_ (commits 9e2b255 to c27c195, each build from empty stages of the top)
     - ``pfc_top_rect`` around release 1.1's partition
     - GDS and sign-off of the top, PASS on the closure build with ``--record``; the first trial failed ``ir``, ``drc``, ``electrical`` and ``record``
     - +19.0 first trial, +29.4 closure (finish stage, SS); +33.1 sign-off; +29.9 flat
     - 0
     - +12.7 first trial, +10.1 closure (FF); +10.0 sign-off; +10.1 flat
     - 25 gcell edges after the last global route
     - 0
     - 3,957 top (sign-off), 26,441 cells
   * - `Release 1.3 <release_1.3.rst>`_ (commit 70ab18b, fresh clone with the lock beside it, empty build)
     - ``pfc_part``, patched ``pfc_top``, ``pfc_part_fast``, ``pfc_top_fast``, ``pfc_top_rect``
     - sign-off with the release bars, PASS for all five; every own check passed; hand-off passes; 2 h 36 min 45 s
     - release 1.1 and the grade as before; derivative +33.1 top, +29.9 flat (SS)
     - 0
     - derivative +10.0 top, +10.1 flat (FF)
     - 0
     - 0
     - 3,957 derivative top (sign-off)
