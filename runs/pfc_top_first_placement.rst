First placement of the top
==========================

This run took ``pfc_top`` from synthesis, with ``pfc_part`` as a black box,
through detailed placement with ``make place-pfc_top``, then ran
``make drop-pfc_top``, a trial global route and the early sign-off on the
placed DEF. The partition was an abstract of its placed database, with ideal
clocks, so every figure here is an estimate. It fixed the power grid of the
top and showed two faults in the flow SDC.

Floorplan and scan
------------------

The L is 273.888 x 410.400 um (84,303 um2), with 11.07 um channels and a
21.6 um spine, as derived in the top-level floorplan note. The scan swap
left the six synchronizer first stages plain and stitched the rest by
location::

    scan flops   5271
    plain flops  6
    chain 16 579 flops   ...   chain 24 574 flops
    chain 25 65 flops

Nine core chains of at most 579 flops and the ring node's own chain of 65.

Power grid
----------

The first grid copied the partition's strap pitches (M5 and M6 at 5.4 um)
and put M7 at 10.8 um. The drop analysis on the placed design, fed from the
bumps, read::

    VDD   32 bumps  worst drop 21.57 mV  3.08 % of 0.70 V  at _27373_ (42.2550, 201.1500)
    VSS   25 bumps  worst drop 19.84 mV  2.83 % of 0.70 V  at _29902_ (91.3140, 183.6000)

The worst drop sat in the lookup hash logic of the west spine, 25 um from
the nearest bumps, where the cells are densest. A map of the drop in 25 um
squares showed 5 to 9 mV over the top core and the spine and about 6 mV at
the partitions, so the loss lay in the lower straps and not in the bump
mesh. We tried three grids. M7 at 5.4 um alone gave 2.50%, M5 and M6 at
2.7 um alone 2.10%, and both together 1.81%. We took both.

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD drop
     - VSS drop
     - Clock ``clk`` WNS (ps)
   * - M5, M6 at 5.4 um, M7 at 10.8 um
     - 3.08%
     - 2.83%
     - +11.2
   * - M5, M6 at 2.7 um, M7 at 5.4 um
     - 1.66%
     - 1.25%
     - +11.3

Timing
------

After detailed placement, with scan stitched, 5% derates, 10% on the
memories and 28 ps of setup uncertainty::

    worst slack max -411.1
    tns max -25526.1

Every failing endpoint is a scan enable pin of the ring node. The flow SDC
times ``scan_en`` on ``clk`` and leaves it free, so it reaches the ring
node's ``SE`` pins as a crossing from ``clk`` to ``ring_clk``, which have no
common period. Sign-off holds ``scan_en`` by case analysis in ``func`` and
``mbist`` and runs both clocks together at 10 ns in ``shift``, so the miss
belongs to the flow SDC alone. The core clock meets with +11.3 ps.

The worst ``clk`` paths, about 400 endpoints under 60 ps, all run from
``evict_ready`` (input delay 515 ps) through the eviction queue's output
stage to its 128-bit data registers. The ready decides whether the stage
advances, and a 25-way buffer carries that choice to every data mux. A skid
register on ``evict_ready``, or an output stage whose data muxes depend only
on registered state, would take these off the critical list. The worst path
between registers is the stash's signature match (``u_stash.owner_sig`` to
``u_stash.found``, +52.3 ps), 96 compares of 12 bits and their priority
choice in one cycle. A register after the per-entry compare would split it.

Congestion
----------

A trial global route of the placed design on M2 to M7 ended with no
overflow::

    [INFO GRT-9011] Tightest area (83.2, 182.4) (85.5, 184.7) um: 120% of what
    detailed routing can fill; 1.1% of the die is above 100%.

The tightest spot is the northeast corner of ``u_part1``, where the spine
meets the first channel.

What failed or went unchecked
-----------------------------

- The constraints stage stops under the strict run. ``check_setup`` counts
  the first stages of the four reset synchronizers as unconstrained, since a
  ``set_max_delay`` alone times them. The top ran with that stage in the
  plain run, which accepts endpoints that have a slack.
- Hold, the clock tree and routing were not run. The partition's timing is
  that of its placed database with ideal clocks.
- The early sign-off passed (SIGNOFF PARTIAL) without the partition's
  Liberty, so paths into and out of the partitions were not judged there.
