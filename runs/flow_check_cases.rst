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

Layout checks on the routed databases
-------------------------------------

``make check-final-LEVEL`` runs the floorplan and scan check on
``build/LEVEL/finish/LEVEL.odb`` at either level, and ``make check-LEVEL``
runs it on the placed database as before. At the top the check adds the
channels between the partitions, the notch, one row for each pin group, the
chains through the partitions and the rule that only supply straps lie on M8
and M9. Utilization counts cells, taps and memories over the core and leaves
fillers out. The top has no utilization target of its own.

We ran both targets at commit ``951b4cc`` on layouts rebuilt from it. The
final DEFs of both levels have the same checksums as those built from
``f087800``, since the new settings only describe the plan. Each run took 4 s
at the partition and 6 s at the top.

The routed top passed every row::

   pfc_top, finish database
   check                  figure                                 limit                              result
   macro_orientation      8/8                                    as planned                         pass
   channels               11.070                                 <= 12.0                            pass
       u_part1 to u_part2 11.070 um, u_part2 to u_part3 11.070 um
   halos                  0                                      0                                  pass
   notch_objects          0                                      0 over x > 136.944 y > 205.200     pass
       738351 cells, 8 macros, 876927 wire and via shapes read
   notch_pins             0                                      0 on x > 136.944 y > 205.200       pass
   pins lookup_request    122/122                                west y 183.60-224.64               pass
   pins clocks            4/4                                    west y 183.60-224.64               pass
   pins ring              36/36                                  west y 226.80-399.60               pass
   pins test              55/55                                  west y 226.80-399.60               pass
   pins lookup_response   42/42                                  east y 183.60-200.88               pass
   pins insert            126/126                                south x 81.89-104.03               pass
   pins eviction          130/130                                south x 169.59-191.73              pass
   pins in no group       0                                      0                                  pass
   routing_layers         0                                      <= M7, M8/M9 supply only           pass
       698739 wire and via shapes, 178188 special shapes read
   scan_chains            26 chains, 16 via blocks, longest 533  <= 600, one clock, one level       pass
   scan_enable_tree       fanout 30                              <= 32                              pass
   slvt_share             0.000 (0 of 30681)                     <= 0.25                            pass
   17 passed, 0 failed

The routed partition failed one row::

   pfc_part, finish database
   check                  figure                                 limit                              result
   utilization            0.5517                                 0.54 +-0.02                        pass
       cells 952.3 um2 (6004), taps 48.5 um2 (1663), memories 5720.1 um2 (5) over the core of 12182.1 um2; 148574 fillers (4290.3 um2) not counted
   macro_orientation      5/5                                    as planned                         pass
   channels               0.24                                   <= 12.0 or >= 14.0                 pass
   halos                  0                                      0                                  pass
   pin_edge               444/444                                x 19.96-56.65 y 172.80-172.80      pass
   routing_layers         0                                      <= M6                              pass
       130293 wire and via shapes, 50842 special shapes read
   scan_chains            4 chains, longest 347                  <= 600, one clock, one level       pass
   scan_enable_tree       fanout 36                              <= 32                              FAIL
       a net of the tree drives 36 pins
   slvt_share             0.000 (0 of 6004)                      <= 0.25                            pass
   8 passed, 1 failed

Scan enable fanout of the routed partition
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The scan stitch stage builds the scan enable tree for at most 32 pins a net
(``scan_enable_fanout``) with ``set_max_fanout``. That limit is not part of
the flow SDC, which the stages from the clock tree on read again, so their
repair rebuffers the tree without it. After the clock tree one buffer drives
37 SE pins, and after routing ``rebuffer3344`` (``BUFx16f``) drives 36. The
top's tree stays within the limit. No fix was made here, because it changes
the layout: the later stages need the same fanout limit before they repair.
Until then ``make check-final-pfc_part``, and with it ``make signoff``, fail
on this row. The figures of the partition before and after routing:

.. list-table::
   :header-rows: 1

   * - Figure
     - Placed (``make check-pfc_part``)
     - Routed (``make check-final-pfc_part``)
   * - utilization
     - 0.5443
     - 0.5517
   * - widest net of the scan enable tree
     - 31
     - 36
   * - longest chain
     - 347
     - 347
   * - SLVT share of the logic cells
     - 0 of 5063
     - 0 of 6004

Bad routed databases
~~~~~~~~~~~~~~~~~~~~

``tests/cases/broken_top_final.tcl``, run in the layout tool with
``LEVEL=pfc_top``, writes a broken copy of the final top to
``build/pfc_top/broken``. It moves ``u_part2`` 2.16 um east, turns
``u_part1`` to MX and a stash memory to MY, puts a ring pin on the notch
edge and one pin of every other group off its stretch (a response pin on the
west edge among them), adds a port that no group names, moves a buffer into
the notch, draws a signal wire and via across the notch, a signal wire and
via on M8, a signal special wire on M9 and a VDD strap on M9 over the notch,
gives a request pin a shape on M8, swaps half of the logic to SLVT, splices
the first flop of chain 16 into chain 5 behind ``u_part1``, feeds
``u_part2/scan_in[1]`` from the first flop of chain 18, clocks a flop of the
ring chain from a core clock leaf and cuts ``u_part3`` from the scan enable.
``make check-final-pfc_top CHECK_FINAL_STAGE=broken`` then failed every
row::

   pfc_top, broken database
   check                  figure                                 limit                              result
   macro_orientation      6/8                                    as planned                         FAIL
       u_part1 MX (planned R0), u_stash.u_mem.u_macro_low MY (planned R0)
   channels               13.230                                 <= 12.0                            FAIL
       u_part1 to u_part2 13.230 um
   halos                  11463                                  0                                  FAIL
   notch_objects          4                                      0 over x > 136.944 y > 205.200     FAIL
       cell rebuffer1, notch_wire M4, notch_wire via VIA45, VDD special M9
   notch_pins             1                                      0 on x > 136.944 y > 205.200       FAIL
       ring_in_data[0] at 136.896 300.000
   pins lookup_request    121/122                                west y 183.60-224.64               FAIL
       lkp_req_key[0] at 120.000 0.000
   pins clocks            3/4                                    west y 183.60-224.64               FAIL
       ring_clk at 50.000 410.352
   pins ring              35/36                                  west y 226.80-399.60               FAIL
       ring_in_data[0] at 136.896 300.000
   pins test              54/55                                  west y 226.80-399.60               FAIL
       scan_en at 0.000 200.000
   pins lookup_response   41/42                                  east y 183.60-200.88               FAIL
       lkp_rsp_valid at 0.000 190.000
   pins insert            125/126                                south x 81.89-104.03               FAIL
       ins_valid at 180.000 0.000
   pins eviction          129/130                                south x 169.59-191.73              FAIL
       evict_valid at 273.840 150.000
   pins in no group       1                                      0                                  FAIL
       spare_port
   routing_layers         4                                      <= M7, M8/M9 supply only           FAIL
       high_wire M8, high_wire special M9, high_wire via VIA78, pin lkp_req_tag[0] on M8
   scan_chains            26 chains, 16 via blocks, longest 533  <= 600, one clock, one level       FAIL
       chain 5 leaves u_part1 through u_ctrl.u_ring_handshake.access_address[11]$_DFFE_PP_/SI, chain 5 does not reach scan_out[5] from u_part1, chain 9 enters no pin, not u_part2/scan_in[1], chain 16 is empty, chain 16 does not reach scan_out[16], chain 18 enters u_part2/scan_in[1], chain 25 clocks: clk ring_clk, 533 scan flops on no chain, first u_ctrl.core_reset_n$_DFF_P_
   scan_enable_tree       fanout 30                              <= 32                              FAIL
       3 of 4 block enable pins reached
   slvt_share             0.500 (15341 of 30681)                 <= 0.25                            FAIL
   0 passed, 17 failed

The cells that each halo row names are left out above. At the top they are
the 11,463 cells that the moved partition now covers. ``tests/cases/broken_part_final.tcl`` does the same for
the routed partition: way 1 turned to R0, way 2 moved 13 um west, a pin on
the west edge and one on M7, a signal wire and via up to M7 and a VDD strap
on M7, chains 0 and 1 joined with one flop clocked from ``rst_n``, 40 scan
enables on one buffer, half of the logic in SLVT, 800 spare buffers and
20,000 extra fillers. The fillers left the utilization where the spare
buffers put it::

   pfc_part, broken database
   check                  figure                                 limit                              result
   utilization            0.5728                                 0.54 +-0.02                        FAIL
       cells 1209.0 um2 (6805), taps 48.5 um2 (1663), memories 5720.1 um2 (5) over the core of 12182.1 um2; 168574 fillers (4873.5 um2) not counted
   macro_orientation      4/5                                    as planned                         FAIL
       g_way[1].u_mem.u_macro R0 (planned MY)
   channels               3.38                                   <= 12.0 or >= 14.0                 FAIL
       g_way[2].u_mem.u_macro east edge 13.02 um
   halos                  30315                                  0                                  FAIL
   pin_edge               443/444                                x 19.96-56.65 y 172.80-172.80      FAIL
       op_flush at 0.00 80.00
   routing_layers         4                                      <= M6                              FAIL
       VDD special M7, high_wire M7, high_wire via VIA67, pin res_busy on M7
   scan_chains            4 chains, longest 694                  <= 600, one clock, one level       FAIL
       chain 0 holds 694 flops, chain 0 clocks: clk rst_n, chain 0 does not reach scan_out[0], chain 1 is empty, chain 1 does not reach scan_out[1]
   scan_enable_tree       fanout 40                              <= 32                              FAIL
       a net of the tree drives 40 pins
   slvt_share             0.441 (3003 of 6805)                   <= 0.25                            FAIL
   0 passed, 9 failed

Two more runs failed as they should. ``make check-final-pfc_part
CHECK_FINAL_STAGE=place_detail`` read a database without routing and failed
its routing row with ``no signal wire in a database that should be
routed``. The same target pointed at a broken copy that did not exist yet
stopped while loading, wrote no report and failed.

Not checked:

- The lengths of chains 0 to 15 come from the partition's own check. The top
  checks that each chain enters and leaves its partition through buffers,
  inverters and delay cells alone.
- The top reads the partitions as abstracts, so their own wires are judged
  by the partition's check. The GDS is not read.
- Pin layers are held to the top routing layer only, not to the layers that
  the pin placement plans.
- The spine between the lower row and ``u_part0`` has no width limit and is
  not checked.
- A row prints its first eight faults and the count of the rest.

Bad routed database of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative's top (``GRADE=rect``) fills a 362.880 x 228.960 um slot
with no notch. Its four partitions stand in one row in R0 with 11.07 um
channels, and its pins come in eleven groups, one for each partition's scan
chains among them. The check reads all of this from the derivative's plan,
so its report has no notch rows and 19 rows in all.

``tests/cases/broken_top_final.tcl`` breaks either top. The notch steps (the
ring pin on the notch edge, the buffer, wire and VDD strap in the notch) run
only where the plan has a notch, and on the L-shaped top the script does
exactly what it did before. On the derivative it moves ``u_part2`` 2.16 um
east, turns ``u_part1`` to MX and a stash memory to MY, adds a port that no
group names on the west edge beside ``u_part0`` (y = 100 um), a signal wire
and via on M8, a signal special wire on M9 and an M8 shape on a request pin,
swaps half of the logic to SLVT and makes the same four scan faults as on
the L-shaped top. One pin of every group leaves its stretch, three of them
onto the south edge, which carries no pins in this plan:

.. list-table::
   :header-rows: 1

   * - Pin
     - Group and planned stretch
     - Moved to
   * - ``lkp_req_key[0]``
     - lookup_request, west y 185.76-224.64
     - south edge, x 120
   * - ``lkp_rsp_valid``
     - lookup_response, east y 185.76-224.64
     - west edge, y 190, on the request stretch
   * - ``ins_valid``
     - insert, north x 88.00-154.00
     - south edge, x 180
   * - ``evict_valid``
     - eviction, north x 262.00-330.00
     - east edge, y 150
   * - ``rst_n``
     - clocks, north x 174.00-184.00
     - north edge, x 190
   * - ``ring_clk``
     - ring, west y 12.96-181.44
     - north edge, x 50
   * - ``scan_en``
     - test, west y 12.96-181.44
     - west edge, y 200, on the request stretch
   * - ``scan_in[0]``
     - scan_part0, north x 68.80-84.80
     - north edge, x 60
   * - ``scan_out[4]``
     - scan_part1, north x 156.50-172.50
     - west edge, y 100, among the test pins
   * - ``scan_in[8]``
     - scan_part2, north x 244.19-260.19
     - north edge, x 170, on the stretch of ``u_part1``'s chains
   * - ``scan_out[12]``
     - scan_part3, north x 331.89-347.89
     - south edge, x 340

We ran it at commit ``50bc339`` on the routed derivative in the build
(final DEF ``a7a3004308ad1eff``), in the layout tool's stage session
(``tools/hooks/stage.tcl``) with ``SETTINGS_OVERRIDE=flow/rect/settings.tcl``,
``LEVEL=pfc_top`` and ``BUILD_DIR=build/rect/pfc_top``. It wrote
``build/rect/pfc_top/broken/pfc_top.odb`` in 2 s. The build holds the
derivative's layouts but not release 1.1's patched sources, so the plain
target would start again from synthesis. ``-o`` holds the finish database
as it is, and ``make -n`` showed the check alone::

   make -o build/rect/pfc_top/finish/pfc_top.odb GRADE=rect PNR_THREADS=4 \
     check-final-pfc_top CHECK_FINAL_STAGE=broken

It exited 2 after 8 s with every row failed::

   pfc_top, broken database
   check                  figure                                 limit                              result
   macro_orientation      6/8                                    as planned                         FAIL
       u_part1 MX (planned R0), u_stash.u_mem.u_macro_low MY (planned R0)
   channels               13.230                                 <= 12.0                            FAIL
       u_part1 to u_part2 13.230 um
   halos                  12801                                  0                                  FAIL
   pins scan_part0        7/8                                    north x 68.80-84.80                FAIL
       scan_in[0] at 60.000 228.912
   pins scan_part1        7/8                                    north x 156.50-172.50              FAIL
       scan_out[4] at 0.000 100.000
   pins scan_part2        7/8                                    north x 244.19-260.19              FAIL
       scan_in[8] at 170.000 228.912
   pins scan_part3        7/8                                    north x 331.89-347.89              FAIL
       scan_out[12] at 340.000 0.000
   pins lookup_request    121/122                                west y 185.76-224.64               FAIL
       lkp_req_key[0] at 120.000 0.000
   pins lookup_response   41/42                                  east y 185.76-224.64               FAIL
       lkp_rsp_valid at 0.000 190.000
   pins insert            125/126                                north x 88.00-154.00               FAIL
       ins_valid at 180.000 0.000
   pins eviction          129/130                                north x 262.00-330.00              FAIL
       evict_valid at 362.832 150.000
   pins clocks            1/2                                    north x 174.00-184.00              FAIL
       rst_n at 190.000 228.912
   pins ring              37/38                                  west y 12.96-181.44                FAIL
       ring_clk at 50.000 228.912
   pins test              22/23                                  west y 12.96-181.44                FAIL
       scan_en at 0.000 200.000
   pins in no group       1                                      0                                  FAIL
       spare_port
   routing_layers         4                                      <= M7, M8/M9 supply only           FAIL
       high_wire M8, high_wire special M9, high_wire via VIA78, pin lkp_req_tag[0] on M8
   scan_chains            26 chains, 16 via blocks, longest 535  <= 600, one clock, one level       FAIL
       chain 5 leaves u_part1 through u_lookup_ingress.hash_sig[5]$_DFFE_PP_/SI, chain 5 does not reach scan_out[5] from u_part1, chain 9 enters no pin, not u_part2/scan_in[1], chain 16 is empty, chain 16 does not reach scan_out[16], chain 18 enters u_part2/scan_in[1], chain 25 clocks: clk ring_clk, 535 scan flops on no chain, first u_dispatch.issued_sig\[10\]$_DFFE_PP_
   scan_enable_tree       fanout 31                              <= 32                              FAIL
       3 of 4 block enable pins reached
   slvt_share             0.500 (14567 of 29132)                 <= 0.25                            FAIL
   0 passed, 19 failed

The halo row's cell names are left out. The 12,801 cells are those that
``u_part2`` and its halo now cover in the channel towards ``u_part3``. That
channel narrows to 8.91 um, which the limit allows.

The same target without ``CHECK_FINAL_STAGE`` passed all 19 rows on the
unbroken finish database in 7 s, and that database kept its checksum:

.. list-table::
   :header-rows: 1

   * - Check
     - Finish database
     - Broken copy
   * - macro_orientation
     - 8/8
     - 6/8
   * - channels (widest)
     - 11.070 um
     - 13.230 um
   * - halos
     - 0
     - 12,801
   * - pin groups passed
     - 11 of 11
     - 0 of 11
   * - pins in no group
     - 0
     - 1
   * - routing_layers
     - 0 (685,321 wire and via shapes, 170,403 special shapes)
     - 4
   * - scan_chains
     - 26 chains, longest 535
     - 8 faults
   * - scan_enable_tree
     - fanout 31, 4 of 4 block pins
     - fanout 31, 3 of 4 block pins
   * - slvt_share
     - 0.000 (0 of 29,132)
     - 0.500 (14,567 of 29,132)

Release 1.0's routed top is not in this build, so the L-shaped case was not
run again on it. Instead both versions of the script ran with the L-shaped top's
settings on the derivative's finish database, and the two databases that
they wrote were equal byte for byte.

Not checked on the derivative:

- The check does not compare the die with the slot or hold the stash and
  eviction queue memories inside the band. The floorplan stage takes the die
  from the plan and stops on a memory outside the band.
- No row of its own keeps the south edge empty. A pin there fails its
  group's row, or the row of pins in no group.
- The plan has no notch, so the notch rows are not run.

MBIST mode exceptions
---------------------

``make mbist-exceptions`` reads the ``mbist`` SDC of each level, the
partition's on its own routed netlist and the top's on the flat netlist of
both levels, and has the timer write back what it holds. Each exception of
that SDC is resolved to cells, pins, ports and clocks. It fails where
``clk`` both launches and captures its paths, or where it names, or its
paths pass, a cell of the BIST controller (``u_ctrl.u_mbist_ctrl``), of a
memory wrapper with its collar, or a memory. The wrappers' muxes lose their
names in synthesis, so the combinational cells in the fan-in and fan-out of
the memories and of the wrappers' and controller's registers count with
them. That is 20,651 of the 55,693 cells of the flat top and 3,483 of the
partition's 5,990, since the read data registers sit inside the wrappers and
their compare logic counts too. Case analysis may stand on ports only, and a
line of the written SDC that is no known constraint fails the check.

On the routed layouts of commit ``6a79103`` (main at ``13091e0`` merged) it
passed in 7 s for both levels. The partition holds no exception. The top
holds the six crossing bounds, each traced to its SDC line and reason::

   #   exception                                    launch        capture       objects            verdict
   1   set_max_delay 941.0000 -ignore_clock_latency clk           ring_clk      18 from, 18 to     pass
   2   set_max_delay 941.0000 -ignore_clock_latency ring_clk      clk           34 from, 34 to     pass
   3   set_max_delay 941.0000 -ignore_clock_latency unclocked     clk,ring_clk  2 from, 4 to       pass
   4   set_false_path -hold                         clk           ring_clk      18 from, 18 to     pass
   5   set_false_path -hold                         ring_clk      clk           34 from, 34 to     pass
   6   set_false_path -hold                         unclocked     clk,ring_clk  2 from, 4 to       pass

Each bad SDC below sources the level's ``mbist.sdc`` and adds one line. It
is passed as ``MBIST_SDC_pfc_top`` or ``MBIST_SDC_pfc_part`` to ``make
mbist-exceptions``, and every run failed.

.. list-table::
   :header-rows: 1

   * - Case
     - What it adds
     - Where it failed
   * - ``mbist_stash_multicycle.sdc``, top
     - a two-cycle setup path from the stash's stage-4 key registers to its
       stage-5 key registers
     - ``exception 1 (set_multicycle_path): applies to paths launched and
       captured on clk``
   * - ``mbist_collar_false_path.sdc``, top
     - a false path from ``ring_clk`` through the address pins of
       ``u_part1``'s way 2 memory
     - ``names cells of the BIST controller, collars or memories (1), first
       u_part1/g_way[2].u_mem.u_macro``, while its clocks (``ring_clk`` to
       ``clk``) passed
   * - ``mbist_part_disabled_memory.sdc``, partition
     - every arc of way 0's memory disabled
     - ``cuts paths launched and captured on clk`` and ``its paths pass
       cells of the BIST controller, collars or memories (1)``
   * - ``mbist_data_check.sdc``, partition
     - a data-to-data check between two read data registers of way 1
     - ``written SDC line 899: invalid command name "set_data_check"``

A scratch SDC that was not kept also exercised the other kinds: clock groups
between ``clk`` and ``ring_clk`` passed, since they cut ``clk`` from no clock
of its own, a case analysis on a data pin failed, and a disabled timing on
the eviction queue's memory cell failed both rules.

Not checked:

- A gate that feeds both a memory's or the controller's registers and some
  other path counts with the BIST logic, so an exception on that other path
  fails although it passes no BIST cell. None of the SDC's exceptions is
  near one.
- An exception without ``-from`` is taken as launched by every register and
  port behind its first point, and one without ``-to`` as captured by every
  one ahead of its last. The real paths may be fewer.
- Whether an exception matches any path at all is left to sign-off's own
  exceptions check.

Clock tree over both levels
---------------------------

``make clock-tree`` times the flat netlist of both levels with their
parasitics, from the top's ``func`` SDC with propagated clocks, in one
session for SS and one for FF. A sink is every register clock pin and every
memory pin that the memory's Liberty view marks as a clock. The register
files' write clocks count too, although the timer does not see them as
register clocks, because they launch nothing. A sink's insertion delay is its
rising arrival midway between the early and the late one, which takes out
the SDC's 5% derates. The check fails when it finds no sink, a sink or
memory without a clock arrival, instances with different sink counts, or a
corner that was not measured. It also holds, at FF, each partition's register
mean to at most 30 ps after the earliest top register that feeds its inputs.
The constraints note derives that share from the partition's minimum input
delay. At SS the offset is reported only, since the fastest top path is
slower there.

On the routed layouts of commit ``6a79103`` it measured both corners in
10 s. The figures are in the specification's Clock tree section.

Two bad SDCs source the top's ``func.sdc`` and are passed as
``CLOCK_TREE_SDC``:

.. list-table::
   :header-rows: 1

   * - Case
     - What it adds
     - Where it failed
   * - ``clock_tree_unclocked_memory.sdc``
     - the leaf buffer of the stash's low memory disabled, found by query
       from the memory's clock pin
     - at both corners, ``1 sinks without a clock arrival, first
       u_stash.u_mem.u_macro_low/clk``
   * - ``clock_tree_late_partition.sdc``
     - 80 ps assigned to the root buffer of ``u_part3``'s tree
     - at FF, ``u_part3 registers sit 68.6 ps after the earliest top
       register into it, over 30 ps``. SS read 46.5 ps and passed, as
       intended.

Not checked:

- Only the rising edge of ``clk`` is read. No register of the design takes
  the falling edge.
- The 68 sinks of ``ring_clk`` are counted and left out. Their tree has no
  figure here.
- The share at the partition inputs is checked against the mean of the
  partition's registers, not against each register behind each input. The
  port budgets check times those pins one by one.

Hand-off checks
---------------

The checks of ``make handoff`` were run on bad inputs, each by the target's
own rule or script, first on the hand-off of the layout of commit
``f087800`` and again on that of commit ``e8c1319``. Each stopped as it
should, with the same lines both times. The unbroken hand-off passed all of
them.

.. list-table::
   :header-rows: 1

   * - Case
     - Command
     - Where it stopped
   * - an SDC that sources the sign-off helper by its path
       (``handoff_sourced.sdc``)
     - ``make handoff-check-sdc CHECK_LEVEL=pfc_part CHECK_SDC=tests/cases/handoff_sourced.sdc``
     - before the read: ``sources a script or names a path of this machine``
   * - an SDC with no script or path, naming a port the partition lacks
       (``handoff_unmatched.sdc``)
     - the same with ``tests/cases/handoff_unmatched.sdc``
     - strict read: ``port 'op_lookup_valid' not found``, then ``does not
       read back on the final database of pfc_part``
   * - the top's abstract one site narrower, with the notch open on V4,
       ``lkp_rsp_valid`` on the notch's west edge, ``ins_valid`` on M7, the
       VDD straps on M8 and one VSS strap 3 um off its bumps
       (``handoff_broken_abstract.tcl``)
     - ``tclsh tests/cases/handoff_broken_abstract.tcl build/handoff/pfc_top/pfc_top.lef
       build/cases/handoff/pfc_top.lef``, then ``make handoff-check-abstract
       CHECK_LEF=build/cases/handoff/pfc_top.lef``
     - every row of the abstract check, below
   * - the partition's Liberty cell renamed, and the top's ``lkp_rsp_hit``
       renamed in its abstract and Liberty view (``handoff_broken_views.tcl``)
     - ``tclsh tests/cases/handoff_broken_views.tcl build/handoff
       build/cases/handoff/views``, then ``flow/handoff/read_views.tcl`` on
       that folder at SS for each level, with the variables that the target
       sets
     - ``read-back pfc_part SS FAIL: 4 of pfc_part in pfc_top.v; 4 instances
       without LEF or Liberty; ... Liberty pins 0 of 444, 444 missing`` and
       ``read-back pfc_top SS FAIL: ... LEF pins 515 of 515, 1 missing, 1
       extra ... Liberty pins 515 of 515, 1 missing, 1 extra``

The broken abstract failed every row::

   check          figure                       limit                            result
   outline        273.834 x 410.400            273.888 x 410.400                FAIL
   notch_closed   19 of 20 layers              every routing and cut layer      FAIL
       open on V4
   pin_edges      513 of 515                   planned edge, stretch, layer     FAIL
       ins_valid on M7 at 84.456 0.000 (south edge on M5/M3 planned)
   notch_pins     1                            0 on the notch or its edges      FAIL
       lkp_rsp_valid at 136.944 300.000
   supply_layer   16 shapes off M9             VDD and VSS on M9                FAIL
       VDD has a shape on M8
   bump_straps    VDD 32, VSS 25 pads          3 straps a pad                   FAIL
       VSS pad at 250.0 50.0 has no pin at x 255.6
   0 passed, 6 failed

The first version of the broken abstract also rewrote ``lkp_rsp_valid``'s
``DIRECTION`` line, since the word holds ``RECT``. The script now matches
whole keywords.

Not checked: the wrapper comparison has no limit to fail, and the manifest is
not compared with the folder by a separate check. Either fails when a file
that it reads is missing or a line of the sign-off's facts does not parse.

Rerun with the layout tool's steps behind plain names
-----------------------------------------------------

The wire walk of the layout checks, the cone walks of the MBIST exception
and clock tree checks, and the session that every check runs in changed when
the layout tool's own commands moved behind plain steps. Every bad input
above that uses them ran again at commit ``c736eec`` and on main before the
change, and each failed with the same lines both times. The run record
"Layout tool's own steps behind plain names" lists them.

Level registers
---------------

The bench's checks of ``STASH_LEVEL`` and ``EVICT_LEVEL`` (run record
"Release 1.1 bench: the level registers") ran on six broken copies of the
ECO's sources, each a patch from ``tests/cases`` applied after ``eco/``, at
commit ``db5c431``. Release 1.0's bench passes its workload on all six.

.. list-table::
   :header-rows: 1

   * - Case
     - ``test=levels``
     - ``test=workload``
     - ``test=ring``
   * - ``broken_level_decode.patch``, 0x0D and 0x0E swapped
     - ``EVICT_LEVEL reads 8, outside the model's range at every edge from 1767 to 1861 (0 to 0)``
     - ``STASH_LEVEL read 0 between edges 21024 and 21117, when the stash held 1 to 1 entries``
     - passes
   * - ``broken_level_high_water.patch``, each sample keeps its highest value
     - ``EVICT_LEVEL reads 1, outside the model's range at every edge from 4777 to 4871 (0 to 0)``
     - ``EVICT_LEVEL read 1 between edges 10788 and 10881, when at most 0 records can have been held``
     - passes
   * - ``broken_stash_level_flush.patch``, the seed flush leaves the count
     - ``STASH_LEVEL reads 64, outside the model's range at every edge from 19128 to 19221 (0 to 0)``
     - passes
     - passes
   * - ``broken_stash_level_conflict.patch``, no fall for a signature conflict
     - ``STASH_LEVEL reads 65, outside the model's range at every edge from 3519 to 3612 (63 to 64)``
     - passes
     - passes
   * - ``broken_stash_level_free_spill.patch``, no rise for a spill into a free entry
     - ``STASH_LEVEL reads 0, outside the model's range at every edge from 2091 to 2184 (16 to 25)``
     - ``STASH_LEVEL read 0 between edges 21024 and 21117, when the stash held 1 to 1 entries``
     - passes
   * - ``broken_level_write.patch``, 0x0D writable
     - ``write of STASH_LEVEL answered without error``
     - passes
     - ``write of read-only 0x000d answered without error``

The three stash cases also take out the RTL's own assertion that the count
equals the occupied entries, so that the bench's check is the one that
fires, as it must for a mutant. The workload and ring runs do not see a flush
or a conflict, and only the ring and level runs write the registers.

Release 1.1 ECO
---------------

Two checks of the ECO stage were run on bad inputs at commit ``4135359``.

- The cone comparison must stop when the patch would change an output or a
  memory or partition pin, since the transplant moves register cones only.
  ``tests/cases/eco_output_change.sed`` turns the inverter that drives
  ``evict_action[0]`` in the patched netlist into a buffer::

     sed -f tests/cases/eco_output_change.sed build/eco/synth/pfc_top.v > /tmp/bad_new.v
     python3 flow/eco/cones.py build/pfc_top/synth/pfc_top.v /tmp/bad_new.v ... LIBERTY
     1 outputs or memory and block pins change, first evict_action[0] (sat)

  It exited 1. On the real netlist it passed with the 29 expected registers.
- Every cell that the transplant removes must be listed under ``[frozen]``
  ``except``. ``tests/cases/eco_unlisted_removal.toml`` is the ``[frozen]``
  table without ``_28816_``::

     make eco-removed-listed ECO_CONFIG=tests/cases/eco_unlisted_removal.toml
     eco: removed cells not listed under [frozen] except in tests/cases/eco_unlisted_removal.toml: _28816_

  It exited 2. With ``signoff/pfc_top_eco.toml`` it printed "all 59 removed
  cells are listed".

Port paths against sign-off
---------------------------

``make port-paths-LEVEL`` compares the finish stage's ten worst port paths
with the same paths in a sign-off run (runs/port_view.rst). It was run on
bad inputs at commit ``b911e0f`` on the grade's partition, whose real run
passed with every gap within 3.4 ps. The bad copy of the sign-off run holds
the six tables of ``func``, ``mbist`` and ``shift`` at SS and FF and a link
to the run's layout, in ``build/cases/port_paths/pfc_part_fast``.

.. list-table::
   :header-rows: 1

   * - Case
     - Command
     - Where it stopped
   * - one sign-off slack 10 ps worse (``port_paths_hold_slack.awk`` on the
       ``func`` table at SS takes 10 ps off the worst hold slack of an input
       port, ``op_ins_key[6]``, from +8.5 to -1.5 ps)
     - ``make GRADE=fast port-paths-pfc_part PORT_PATHS_SIGNOFF=build/cases/port_paths/pfc_part_fast``
     - ``SS hold +10.0 -1.5 func +11.5 op_ins_key[6] -> ins_key[6]$_DFF_P_/D *``,
       then ``1 port paths differ from sign-off by more than 5.0 ps``, exit 2
   * - the ``mbist`` table at FF removed from the same copy
     - the same
     - ``sign-off timing of mode mbist at FF is missing``, exit 2
   * - a sign-off run of another layout (release 1.0's partition)
     - ``make GRADE=fast port-paths-pfc_part PORT_PATHS_SIGNOFF=RUN`` with the release run's sign-off folder of ``pfc_part``
     - ``the sign-off run read another layout than build/fast/pfc_part/final/pfc_part.def``, exit 2

A slack line that can't be read and a sign-off path that is missing also stop
the check, by the same error path, but were not run on a bad input.

At ``8db9416`` the check compared the sign-off run's own copy of the DEF
with the level's, and the grade's top stopped on it although the sign-off
run had read that very DEF: the sign-off command writes its copy again for
that layout. The check now looks for the level's DEF, by its SHA-256, among
the inputs listed in the sign-off run's ``report.json``, so a bad copy of a
run needs that report in place of the link. On the release run of release
1.2, with that change:

.. list-table::
   :header-rows: 1

   * - Case
     - Command
     - Where it stopped
   * - a sign-off run of another layout (release 1.1's patched top)
     - ``make GRADE=fast port-paths-pfc_top PORT_PATHS_SIGNOFF=build/signoff/pfc_top_eco``
     - ``the sign-off run read another layout than build/fast/pfc_top/final/pfc_top.def``, exit 2

Memory read paths
-----------------

``make readpath`` follows buffers, delay cells and, since ``729ac4c``,
inverters from every memory read pin, and fails on a flop that the bit
reaches through an odd number of inverters. ``make readpath-case
READPATH_CASE=FILE`` runs it on a netlist of the top. Both cases were run
at ``729ac4c``:

.. list-table::
   :header-rows: 1

   * - Case
     - Where it stopped
   * - ``tests/cases/readpath_gate.v``, a gate behind two read bits
     - ``u_macro/rd_out[0] reaches u_gate/A (AND2x2_ASAP7_75t_R)`` and the
       same for ``rd_out[1]``, then ``2 read data pins of pfc_top reach
       other logic than flop D pins``, exit 2
   * - ``tests/cases/readpath_inverter.v``, one inverter in front of the
       flop of bit 0 and a pair in front of the flop of bit 1
     - ``u_macro/rd_out[0] reaches u_flop0/D through an odd number of
       inverters``, bit 1 counted as one flop D pin behind repeaters, then
       ``1 read data pins of pfc_top reach other logic than flop D pins``,
       exit 2

Path classes
------------

The class report (``make path-classes``) was run on two bad inputs at
commit ``bc49b7e``, on release 1.1's patched top (``TOP_BUILD=build/eco
TOP_SIGNOFF=pfc_top_eco``).

.. list-table::
   :header-rows: 1

   * - Case
     - Command
     - Where it stopped
   * - a class whose port list matches nothing, and a class between
       objects that no path joins (``path_class_unmatched.tcl``)
     - ``make TOP_BUILD=build/eco TOP_SIGNOFF=pfc_top_eco path-classes
       CLASS_EXTRA=tests/cases/path_class_unmatched.tcl``
     - ``FAIL top, eviction valid, setup in func: -to eviction_valid matches
       nothing`` and ``FAIL ring into the partitions, setup in func: no
       path``, the same at FF, exit 2
   * - an SDC that sources clocks from a folder it was copied out of
       (``path_class_lost_source.sdc``)
     - the same with ``CLASS_SDC=tests/cases/path_class_lost_source.sdc``
     - every session: ``couldn't read file
       "tests/cases/../pfc_top/clocks.sdc"``, then ``path classes FAIL:
       pfc_part_func_SS wrote no results`` for each of the ten sessions,
       exit 2

In the first case the other classes still printed their figures, and only
the two added classes failed. Without either input the same command printed
all 15 classes and exited 0.

Abstract pins of the grade
--------------------------

``make abstract-pins`` compares the grade's top abstract with release 1.1's,
pin by pin, supplies included: direction, use, the layers of its shapes and
every rectangle, in database units. A line of a pin that the reader does not
know, a file that ends inside the macro and a file that cannot be read each
stop it. The cases below ran at commit ``6d4028f`` against release 1.1's top
abstract, written by ``make handoff`` on that commit from the patched top
(DEF ``edf64b7ce922199d``). Each exited 2 from make. The case copies are made
in ``build/cases/abstract_pins/`` by the commands shown, and only the moved
pin's script is kept.

.. list-table::
   :header-rows: 1

   * - Case
     - Command
     - Where it stopped
   * - ``lkp_req_valid`` one M4 track (48 nm) north
       (``abstract_pin_moved.tcl``)
     - ``tclsh tests/cases/abstract_pin_moved.tcl build/handoff/pfc_top/pfc_top.lef
       build/cases/abstract_pins/pfc_top.lef``, then ``make abstract-pins
       PINS_ABSTRACT=build/cases/abstract_pins/pfc_top.lef``
     - ``1 difference ... shape: lkp_req_valid M4 RECT 0.000 196.752 0.084
       196.776, reference M4 RECT 0.000 196.704 0.084 196.728``
   * - ``lkp_req_valid`` renamed ``lkp_req_valud``
     - ``sed`` on both its ``PIN`` and ``END`` lines
     - ``2 differences ... missing: lkp_req_valid``, ``extra: lkp_req_valud``
   * - an ``ANTENNAGATEAREA`` line in ``lkp_req_valid``
     - ``sed`` before its ``END`` line
     - ``line 3044: unexpected line in pin lkp_req_valid``
   * - the first 3,000 of 4,261 lines
     - ``head -n 3000``
     - ``ends inside macro pfc_top``
   * - no file
     - ``PINS_ABSTRACT=build/cases/abstract_pins/none.lef``
     - ``none.lef cannot be read``

Release 1.1's abstract against itself passed with 517 pins (515 signal, 2
supply).

The grade's own abstract, written by ``make handoff`` at ``6d4028f`` from
the grade's top as built on that commit (DEF ``da517870a345a49d``), fails::

   abstract pins FAIL: 495 differences from build/handoff/pfc_top/pfc_top.lef
     (0 missing, 0 extra, 0 direction, 0 use, 255 layer, 240 shape)
     layer: clk on M4, reference M6
     shape: evict_action[0] M5 RECT 169.632 0.000 169.656 0.084, reference M5 RECT 172.368 0.000 172.392 0.084

At ``dbd7e3e``, with the grade's synthesis clocked (DEF
``f17cc19a0ecec36e``), the count was 491 (278 layer, 213 shape). Every pin
group is hit. The pins stay on their planned edges and stretches
(the abstract check passed all six rows), but the pin placer assigns the
slots and layers from the grade's own netlist, so nearly every signal pin
lands elsewhere. The two supply pins are equal. The grade's floorplan must
place every pin as release 1.1's top has it before the hand-off can pass.
