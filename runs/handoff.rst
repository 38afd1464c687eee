Hand-off views of both levels
=============================

We built the hand-off of both levels with ``make handoff`` on commit
``33a9de4`` (clean tree), after ``make route-pfc_part views-pfc_part
gds-pfc_part route-pfc_top gds-pfc_top`` had rebuilt both levels from an
empty build folder, and after a sign-off run of the top's slack check alone
(``signoff run signoff/pfc_top.toml --only slack -j 6 --out
build/signoff/pfc_top``) on the same DEF. That run passed its 54 items, with
+17.9 ps of setup at SS and +9.6 ps of hold (``shift`` at FF). The target
itself took 59 s (63 s of wall time for the make call), at 8 threads a
session and one session at a time.

The release run repeated it on commit 5376f82 after the whole sign-off, on
the same layout, in 54 s. Every read-back, the abstract check and the
wrapper comparison gave the same lines, now against the top's whole
sign-off (record "Release 1.0").

Files
-----

``build/handoff/MANIFEST.csv`` lists every file with its level, kind,
corner or mode, the commit, whether the tree was clean, its size and its
SHA-256. Sizes in bytes:

.. list-table::
   :header-rows: 1

   * - File
     - ``pfc_part``
     - ``pfc_top``
   * - routed database (``.odb``)
     - 50,745,338
     - 248,008,606
   * - DEF
     - 22,396,494
     - 106,573,630
   * - GDS
     - 21,408,638
     - 121,513,482
   * - final netlist (``.v``)
     - 710,275
     - 3,662,744
   * - abstract (``.lef``)
     - 74,694
     - 82,905
   * - Liberty, SS, TT, FF
     - 1,132,552, 1,106,609, 1,121,222
     - 1,394,499, 1,377,196, 1,397,077
   * - parasitics (``.spef``)
     - 12,828,869
     - 54,051,266
   * - SDC, ``func``, ``mbist``, ``shift``
     - 192,458, 192,458, 192,415
     - 239,751, 239,751, 224,583
   * - port budgets, SS and FF
     - 7,669 each
     -

The partition's abstract and Liberty views are the ones that the top was
routed and signed off on, copied from its view step. The top's are written by
the hand-off itself, one session a corner with that corner's libraries and
the partition's view of the same corner, from a view SDC without port
drivers that leaves the test pins free, as the partition's does.

The flow extracts with one set of rules (the kit's ``rcx_patterns.rules``),
so each level has one SPEF, which serves every timing corner. The manifest
says so in its note column.

Read-back
---------

Every SDC was searched for ``source`` outside comments and for a path of the
machine, then read on the level's final database under the strict hook, where
an object that matches nothing stops the run. All six passed. The timer names
the slow library in every ``set_driving_cell``, so the hand-off drops that
name and the cell is found at whichever corner the reader loads.

The partition's views link the top's final netlist, and the top's link a
wrapper that brings out every port of the top::

   read-back pfc_part SS PASS: 4 of pfc_part in pfc_top.v; 0 instances without LEF or Liberty;
     LEF pins 444 of 444, 0 missing, 0 extra, 0 with another direction; Liberty pins 444 of 444, ...
   read-back pfc_top SS PASS: 1 of pfc_top in pfc_top_wrapper.v; 0 instances without LEF or Liberty;
     LEF pins 515 of 515, 0 missing, 0 extra, 0 with another direction; Liberty pins 515 of 515, ...

TT and FF read back the same. The top's abstract met its plan::

   check          figure                       limit                            result
   outline        273.888 x 410.400            273.888 x 410.400                pass
   notch_closed   20 of 20 layers              every routing and cut layer      pass
   pin_edges      515 of 515                   planned edge, stretch, layer     pass
   notch_pins     0                            0 on the notch or its edges      pass
   supply_layer   0 shapes off M9              VDD and VSS on M9                pass
   bump_straps    VDD 32, VSS 25 pads          3 straps a pad                   pass

The kit's technology LEF has no OVERLAP layer, so the notch is closed by a
rectangle on each of the 10 routing and 10 cut layers. Every layer in use is
also closed over the rest of the box, as in the partition's abstract, so the
chip routes nothing over the top. OpenROAD's ``read_lef`` and KLayout's LEF
reader also took the top's abstract (run by hand, not by the target).

The port budgets of the four partition instances held at SS and FF.

The top's view in a wrapper
---------------------------

The wrapper holds the top's Liberty view as one cell, timed at SS and FF with
the top's functional clocks, drivers, loads and port delays. The top's own
SDC counts each port delay from the clock arrival at its reference register
(the register nearest the mean), while the view counts from its clock pin.
The wrapper therefore sees the inputs too early and the outputs too late by
that arrival, which was 355.0 ps early and 407.8 ps late for ``clk`` at SS
and 194.2 and 221.4 ps at FF. The target gives both figures, as timed and
with that shift taken out. Worst slacks over all ports, against the top's
sign-off on the same DEF, in ps:

.. list-table::
   :header-rows: 1

   * - Corner
     - Paths
     - Check
     - Sign-off
     - View, from its clock pin
     - View, from the reference register
   * - SS
     - port to register
     - setup
     - 17.9
     - 416.7 (+398.8)
     - 8.9 (-9.0)
   * - SS
     - port to register
     - hold
     - 43.7
     - -305.3 (-349.0)
     - 44.4 (+0.7)
   * - SS
     - register to port
     - setup
     - 54.3
     - -344.8 (-399.1)
     - 10.2 (-44.1)
   * - SS
     - register to port
     - hold
     - 89.0
     - 166.9 (+77.9)
     - 77.7 (-11.3)
   * - FF
     - port to register
     - setup
     - 172.7
     - 402.9 (+230.2)
     - 181.5 (+8.8)
   * - FF
     - port to register
     - hold
     - 15.5
     - -169.2 (-184.7)
     - 16.2 (+0.7)
   * - FF
     - register to port
     - setup
     - 201.8
     - -11.8 (-213.6)
     - 182.4 (-19.4)
   * - FF
     - register to port
     - hold
     - 42.0
     - 82.7 (+40.7)
     - 36.4 (-5.6)

With the shift taken out, the view gives the same input slacks as the top's
own timing of its final netlist to within 1 ps in most groups, and is 19 ps
pessimistic on ``lkp_req_*`` at SS. On outputs it is 3 to 24 ps pessimistic
against that timing. Sign-off reads the ``clk`` outputs another 20 to 52 ps
better than the flow's own timing does at SS, so against sign-off the view is
up to 67 ps pessimistic on outputs, and up to 8.8 ps optimistic on inputs
(``evict_ready`` setup at FF). A chip that times the view with the
specification's budgets counted from its own clock edge must deliver ``clk``
to the top's pin 355 to 408 ps (SS) and 194 to 221 ps (FF) ahead of its own
registers. Otherwise the outputs miss by up to 345 ps at SS.

The view carries no bound on ``rst_n`` and ``ring_rst_n``. The model writer
leaves out exceptions that end on registers inside the top, so the reset
pins' ``set_max_delay`` (sign-off +315.2 ps at SS) has no counterpart in the
view, and the mode SDCs carry it instead.

What failed on the way
----------------------

- The first strict read-back of the top's SDCs stopped on the timer's notes
  that the partition views cannot tell pins that switch together or are
  tied. Those two notes are now let through for the hand-off read-back only,
  since they concern the views and not the SDC.
- The first wrapper comparison shifted every port by ``clk``'s arrival,
  which put the ring ports (on ``ring_clk``) 290 to 340 ps off. Each port is
  now judged on the clock of its own worst path.
- The first sign-off slack run, on the layout of commit ``f087800`` (before
  the slow-corner repair stage), failed setup by 4.3 ps at ``ins_action[7]``,
  where the flow's own timing gave +9.4 ps. On that layout the port budgets
  also failed, by 4.4 ps on ``op_lkp_key`` of ``u_part3`` at SS. Both passed
  on ``33a9de4``.

The 1.125 GHz grade
-------------------

At commit ``6d4028f`` we rebuilt release 1.0, the ECO and the grade from an
empty build folder (``make route-pfc_part views-pfc_part gds-pfc_part
route-pfc_top gds-pfc_top eco``, 4 min 18 s, then ``make GRADE=fast`` with
the same targets but ``eco``, 2 min 16 s) and ran ``make handoff
SIGNOFF_DIR=...`` against the read-only results of a sign-off of the
patched top. Release 1.0's and 1.1's DEFs came out as released
(``3410553371ba8deb``, ``dd9ccb1766eddf2d``, ``edf64b7ce922199d``).

Release 1.1's part wrote ``build/handoff`` in 54 s. Its 34 files match, in
size and SHA-256, those that the target wrote before the grade was added,
run on the same build from commit ``79fd178``. That sign-off run names no
``pfc_top.def`` among its inputs, so the wrapper comparison fell back on the
top's own timing.

The grade's part wrote ``build/fast/handoff`` in 58 s from the grade's
constraints (``create_clock -period 888``, lookup request budget 359 ps, the
three crossing bounds at 888 ps in ``pfc_top_func.sdc``). All six SDCs read
back, the budgets of the four instances held at SS and FF, every view read
back at SS, TT and FF, and the abstract check passed its six rows. No
sign-off run of the grade's top existed yet, so the wrapper was compared with
the top's own timing, in ps:

.. list-table::
   :header-rows: 1

   * - Corner
     - Paths
     - Check
     - Layout
     - View, from the reference register
   * - SS
     - port to register
     - setup
     - 18.9
     - 19.0 (+0.1)
   * - SS
     - port to register
     - hold
     - 34.4
     - 35.5 (+1.1)
   * - SS
     - register to port
     - setup
     - 26.1
     - 10.8 (-15.3)
   * - SS
     - register to port
     - hold
     - 88.6
     - 74.1 (-14.5)
   * - FF
     - port to register
     - setup
     - 174.3
     - 174.3 (-0.0)
   * - FF
     - port to register
     - hold
     - 13.0
     - 13.0 (+0.0)
   * - FF
     - register to port
     - setup
     - 184.7
     - 169.9 (-14.8)
   * - FF
     - register to port
     - hold
     - 43.0
     - 36.0 (-7.0)

The pin comparison with release 1.1's abstract then failed (record "Flow
checks on bad inputs", section "Abstract pins of the grade"), so the
target wrote the manifest (35 files) and exited 1.

Synthesis of the grade had run without a clock on that commit. We repeated
``make handoff`` at ``dbd7e3e`` (clean tree), after main gave the grade's
synthesis its constraints. It rebuilt every level that the new synthesis
script touched and both hand-offs in 8 min 44 s. The three release DEFs came
out as released again, and release 1.1's 34 files matched the earlier ones
but for the two GDS files, whose merge writes its date into every structure
(the bytes that differ are those date fields alone). The grade's hand-off
took 61 s with the same passes as above, its wrapper giving -15.7 ps of
port-to-register setup at SS from the reference register against -15.6 ps
of the top's own timing, and its pins failed again, with 491 of 515 signal
pins moved (278 on another layer, 213 elsewhere on the same one).

The grade's layout on either commit still misses setup at SS (partition
-52.9 and -55.0 ps, top -6.6 ps at ``dbd7e3e``), so these figures describe
the hand-off's path through the grade and not a release.

Not checked
-----------

- No timer other than the layout tool's has read the Liberty views, and only
  the layout tool, OpenROAD and KLayout have read the abstract.
- The SDCs were read back with the slow libraries only. Once the library name
  is gone from ``set_driving_cell``, the only library they name is a memory's
  (one typical view for every corner).
- The written SDCs carry no comments. Each exception's reason is in the
  source SDCs and in the constraints note.
- The reference register of each written SDC is chosen with SS and FF loaded
  together, so it can differ from the one that sign-off picks at each corner
  alone (``u_stash.u_mem.read_data[52]`` here, against sign-off's
  ``u_stash.signature[57][1]`` at SS and ``u_insert_engine.context_key[3][97]``
  at FF).
- Sign-off lists one worst path for each endpoint, so an input whose paths
  are never the worst at their endpoint is not seen on the sign-off side of
  the comparison. The top registers its ports at the edge, so this touches
  few ports.
- The shift takes the reference register of the flow's timing, whose mean
  arrival lies 3 ps from sign-off's.
- The partition's abstract is checked through its pins alone, not against
  its floorplan. The GDS files are copies of the final ones and are not read
  again.
- Every timing figure that involves the memories rests on typical-only views
  and is an estimate.
