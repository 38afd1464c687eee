Flow checks on bad inputs
=========================

Each check that the flow makes was run once on a bad input from
``tests/cases`` and seen to fail. The runs used the partition netlist of the
second RTL revision and its placed database, with build folders under
``build/cases`` so that the real build stayed untouched.

Constraints and macros
----------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Command
     - Where it stopped
   * - a constraint that matches nothing (``unmatched.sdc``)
     - ``make BUILD=build/cases/unmatched SDC_pfc_part=tests/cases/unmatched.sdc floorplan-pfc_part``
     - constraints stage: ``port 'op_lookup_valid' not found``
   * - unconstrained endpoints (``unconstrained.sdc``, no port budgets)
     - the same with ``tests/cases/unconstrained.sdc``
     - constraints stage: ``constraints leave 431 endpoints or clock pins untimed, first bist_fail[0]`` (rerun after the timer's own message was let through to the flow's endpoint filter; the count includes the clock gate's test pin)
   * - the same SDC, floorplan stage run alone
     - ``SDC_FILE=tests/cases/unconstrained.sdc`` on ``flow/floorplan.tcl``
     - ``constraints leave 430 endpoints or clock pins untimed, first bist_fail[0]``
   * - an illegal macro placement (``off_grid.tcl``, a 0.32 um macro step)
     - ``make BUILD=build/cases/off_grid SETTINGS_OVERRIDE=tests/cases/off_grid.tcl floorplan-pfc_part``
     - floorplan: ``macro g_way\[1\].u_mem.u_macro is off the site and row grid``
   * - an unconnected supply (``loose_supply.tcl``, a buffer with VDD on ground)
     - ``tests/cases/loose_supply.tcl`` run in the layout tool on a copy of the floorplan
     - ``1 supply pins are not on their rail, first spare_buffer/VDD``

An earlier step of 0.25 um also failed, but in the macro placer itself
(``outside of the core``), since the rounded rows then left the upper way
outside the core. The 0.32 um step keeps both ways inside, so that the grid
check of the floorplan script is the one that fires.

Floorplan and scan checks
-------------------------

``tests/cases/broken_layout.tcl`` takes the placed database and turns way 1 to
R0, moves way 2 13 um west, moves one pin to the west edge and gives another a
shape on M7, joins chains 0 and 1 and clocks one flop from ``rst_n``, hangs 40
scan enables on one buffer, swaps half of the RVT logic to SLVT and adds 800
spare buffers. ``flow/check/floorplan.tcl`` on the result failed every check::

   check              figure                       limit                            result
   utilization        0.566                        0.54 +-0.02                      FAIL
   macro_orientation  4/5                          as planned                       FAIL
       g_way[1].u_mem.u_macro R0 (planned MY)
   channels           3.38                         <= 12.0 or >= 14.0               FAIL
       g_way[2].u_mem.u_macro east edge 13.02 um
   halos              2812                         0                                FAIL
   pin_edge           443/444                      x 19.96-56.65 y 172.80-172.80    FAIL
       op_flush at 0.00 80.00
   routing_layers     1                            <= M6                            FAIL
       pin res_busy on M7
   scan_chains        4 chains, longest 694        <= 600, one clock                FAIL
       chain 0 holds 694 flops, chain 0 clocks: clk rst_n, ...
   scan_enable_tree   fanout 40                    <= 32                            FAIL
   slvt_share         0.321 (1915 of 5975)         <= 0.25                          FAIL
   0 passed, 9 failed

The same script passed all nine checks on the unbroken database.

Equivalence
-----------

One AND2 of a copy of the placed netlist was changed into an OR2. The
equivalence check
then ended ``NOT-EQUIVALENT (exit 1)`` and named the cones behind it, where the
unchanged netlist was proved equal.
