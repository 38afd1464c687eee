Top routed on the partition's views
===================================

This run took ``pfc_top`` from a new synthesis (the stash is now 64
entries) to a routed, filled layout and GDS with ``make route-pfc_top
gds-pfc_top``. The partition is read from its routed hand-off views, one
Liberty file a corner, in place of the abstract of its placed database.

Placement
---------

Synthesis gave 19,330 cells, 4,861 of them registers. After detailed
placement, with the flow SDC and the partition's SS view::

    worst slack max 38.9
    tns max 0.0

The first grid's run had +11.3 ps on ``clk`` with the abstract. The
difference comes from the views, which carry the partition's real input
buffers and tree, and from the smaller stash.

Clock tree
----------

The memory clock pins are taken off the clock net before the tree is built
and hung on the nearest register leaf of ``clk`` after it. Each lands 2 to
27 um from its leaf driver, beside 29 or 30 registers. The partitions' clk
pins stay on the net, and the tree balances them to the insertion delay in
their views (about 230 ps at SS)::

    u_part0/clk       (clk ^) r 189.04:214.07
    u_stash.u_mem.u_macro_low/clk    (clk ^) r 421.55:479.81

Timed flat, the top's registers have a mean clock latency of 424 ps at SS
and 226 ps at FF, and each partition's registers 414 to 417 ps and 224 to
228 ps, so the two levels meet within 10 ps.

Crosstalk buffers at global route
---------------------------------

The first global route added 8,682 buffers in repair_design, almost all on
nets into or over the partitions::

    [INFO RSZ-9972] Found 7950 net(s) into or over blocks that need sharper edges.
    [INFO RSZ-0038] Inserted 8682 buffers in 8383 nets.

No slew, capacitance or fanout limit asked for them. They crowded the spine
at the partitions' pin edges, where three gcell edges stayed over capacity,
and took setup to -1.7 ps. The layout tool buffers against crosstalk around
hardened blocks by default, so the top's stages from the clock tree on now
run with that turned off (see the tool notes). We then tried three shares of
tracks held back at global route.

.. list-table::
   :header-rows: 1

   * - Global route
     - Buffers added by repair
     - Edges over capacity
     - SS setup WNS (ps)
     - FF hold WNS (ps)
   * - crosstalk cures on, 0.10 held back
     - 8,682
     - 3
     - -1.7
     - +10.8
   * - cures off, 0.15
     - a few
     - 13
     - +37.8
     - +10.3
   * - cures off, 0.10
     - a few
     - 5
     - +25.0
     - +9.0
   * - cures off, 0.05
     - a few
     - 0
     - +2.4
     - +9.3

We kept 0.05. The tightest area is the north edge of the lower partitions,
where their pins come up into the spine::

    [INFO GRT-9011] Tightest area (76.4, 225.7) (78.7, 228.0) um: 119% of what detailed routing can fill

Detailed routing on 8 threads took 16 s and left no violation. The whole
route from the clock tree to the filled layout takes about a minute.

GDS
---

The first GDS put ``u_part0`` (FS) a block height too low, over ``u_part1``.
The partition's abstract states no ORIGIN, and KLayout's DEF reader then
mirrors the block about its corner. Sign-off's first run showed it::

    fail gds/cells: 2 cells differ between the GDS and the database: u_part0 (pfc_part) is not at its place in the GDS

The stream now reads a copy of the abstract that states ``ORIGIN 0 0``. All
125 cells of the partition's GDS appear unchanged in the top's, and no cell
of the top's own stream changes by the merge.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - SS setup WNS (ps)
     - FF hold WNS (ps)
     - Overflow
     - Router violations
   * - clock tree
     - +1.6
     - +10.1
     -
     -
   * - global route
     - +15.5
     - +8.6
     - 0
     -
   * - finish, extracted
     - +10.7
     - +12.1
     - 0
     - 0

These figures include the partition budgets that the next record adds. The
top holds 31,471 cells (4,259 um2) beside 54,154 um2 of partitions and
memories, with no SLVT cell.

What went unchecked
-------------------

- The slack here is the flow's own, with both corners in one session.
  Sign-off times each mode and corner alone.
- The memories have a typical view only, so every figure through them is an
  estimate.
