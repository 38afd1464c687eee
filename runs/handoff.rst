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

Top timing views against sign-off
---------------------------------

The hand-off times a wrapper around the top's Liberty view at each corner
with the top's functional clocks, drivers, loads and port delays, and
compares the worst slack of each pin group with the top's sign-off on the
same DEF. The view counts its arcs from its ``clk`` and ``ring_clk`` pins.
The top's port delays count from the clock arrival at its reference
register, so the comparison shifts the view's slack by that arrival. In the
release 1.2 run the view read 53 ps pessimistic on outputs at SS for the
grade (-13.5 ps where sign-off gives +39.9 ps) and 44 ps for release 1.1.

Cause
~~~~~

We read the worst output path of the grade at SS setup, ``scan_out[13]``
from ``u_part3/scan_out[1]``, on both sides. The view side is the wrapper
session of ``flow/handoff/port_slack.tcl`` on the release run's
``pfc_top_SS.lib``. The sign-off side is an OpenROAD session on the sign-off
run's layout, its SS extraction and ``constraints/pfc_top_fast/func.sdc``,
which gives sign-off's 39.92 ps to the hundredth::

   view, from its clock pin
      5.36     5.36 ^ clk (in)
    997.79  1003.15 v u_pfc_top/scan_out[13] (pfc_top)
                    1003.15   data arrival time
    888.00   888.00   clock clk (rise edge)
    -28.00   860.00   clock uncertainty
   -250.00   610.00   output external delay
                     -393.15   slack (VIOLATED)

   sign-off
     41.71  1008.20 v hold20479/Y (BUFx2_ASAP7_75t_R)
                    1008.74   data arrival time
            1326.65 ^ u_stash.s6_key[3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    -28.00  1298.65   clock uncertainty
      0.00  1298.65   clock reconvergence pessimism
   -250.00  1048.65   output external delay
                       39.92   slack (MET)

The arcs agree within 5.6 ps (1003.15 against 1008.74 ps), and the clock
insertion, the derate, the port load (4.38 against 4.41 fF), the driver on
``clk`` and the uncertainty are each counted once on both sides. Sign-off
requires the output from the late arrival of its reference register
(438.65 ps), and the hold check from the early one (381.63 ps). The
comparison script shifted output setup by the early arrival and output hold
by the late one, the reverse. So it read -393.2 + 379.7 = -13.5 ps. Shifted
by the late arrival the same view reads +41.9 ps. The error is the spread of
that one arrival, 55.4 ps at SS and 29.1 ps at FF, on setup and on hold
alike, which is the pattern the release record shows (-53.4 and -53.1 ps).
The views themselves were not at fault on outputs. A chip that delivers
``clk`` ahead by the late arrival for setup and the early one for hold, for
inputs and outputs alike, reads what sign-off reads.

Two smaller faults remained once the shift was right:

- The views were written from the flow's one extraction, and sign-off
  extracts the same DEF again. On the grade this alone put single groups up
  to 12.6 ps off at FF (eviction outputs, setup) and 9.0 ps on FF input hold.
- The shift used the register that the layout tool picked on the flow's
  extraction, not sign-off's register of that corner (release 1.1 at FF:
  194.2 to 221.5 ps against sign-off's 199.7 to 227.5 ps).

The tool notes were checked. ``constraints/pfc_top*/views.sdc`` has no
``set_driving_cell``, and the view session shows 0.00 ps and zero slew at
``clk (in)``. Each corner's view is written in a session of its own with
that corner's libraries alone (no TT or FF file in ``views_SS.log``).

Fix
~~~

- ``flow/handoff/compare.tcl`` shifts outputs by the late arrival at setup
  and the early one at hold. It finds the sign-off run by the SHA-256 of any
  DEF it read, so release 1.1's run (which lists the patched and the
  release 1.0 ``pfc_top.def``) is used instead of the layout timing. It
  compares SS, TT and FF, stops when the layout timing measured another
  reference register than sign-off, and exits 1 when a corner, path kind and
  check differ by more than 5 ps.
- ``flow/handoff/views.tcl`` writes the top's views from the sign-off run's
  extraction of the corner where that run read the handed-off DEF, and from
  the flow's extraction otherwise.
- ``flow/handoff/port_slack.tcl`` times the top on the same parasitics and
  measures the arrival at sign-off's reference register of that corner,
  taken from sign-off's timing facts.
- ``Makefile`` picks the run, passes the parasitics and facts, runs the
  wrapper at TT too, fails ``handoff`` after the manifest when the
  comparison fails, and adds ``handoff-check-wrapper``.

No layout stage input changed. The constraints, ``flow/views.tcl`` and the
partition's views are as they were, and the five DEFs have the SHA-256 that
the sign-off runs list (``33d3119179ad3857``, ``e52491c953480b2f``,
``471f00176e31f966``, ``562402fac7e288e8``, ``61e03a8f826b98ae``). The top
abstracts came out byte for byte.

Results
~~~~~~~

The views, their read-back and the wrapper were run again in the worktree
for release 1.1 (``build/eco``, sign-off ``pfc_top_eco``) and the grade
(``build/fast/pfc_top``, sign-off ``pfc_top_fast``). The commands were those
of the ``handoff-views`` rule, run by hand so that make could not rebuild a
layout. Worst slack over all ports, view from the reference register minus
sign-off, in ps. "Before" is the release 1.2 run's views with the old
shift, against the same sign-off runs. TT was not compared before.

.. csv-table::
   :header: "Corner", "Paths", "Check", "Sign-off 1.1", "1.1 before", "1.1 after", "Sign-off grade", "Grade before", "Grade after"

   SS, input, setup, +17.7, -8.6, -3.1, +11.9, -0.5, +0.2
   SS, input, hold, +43.7, +0.7, -0.5, +50.3, +2.0, -0.9
   SS, output, setup, +48.9, -44.2, -1.0, +39.9, -53.4, -1.2
   SS, output, hold, +89.0, -11.4, +0.2, +124.3, -53.1, +0.2
   TT, input, setup, +123.9, -, +0.0, +104.9, -, -0.2
   TT, input, hold, +26.1, -, -0.2, +29.9, -, -0.1
   TT, output, setup, +143.2, -, -0.5, +164.8, -, -0.4
   TT, output, hold, +59.2, -, +0.1, +80.6, -, +0.0
   FF, input, setup, +172.8, +8.8, -0.2, +155.6, +0.1, -0.2
   FF, input, hold, +15.5, +0.6, -0.1, +13.0, +6.6, -0.4
   FF, output, setup, +198.7, -19.4, -0.2, +203.9, -19.3, -0.2
   FF, output, hold, +42.0, -5.6, +0.0, +55.1, -27.8, -0.0

The top has no path from an input port to an output port. The views hold
no combinational arc, and sign-off lists no such path at any corner, so
there is no through-path row. Each product took 46 to 48 s.

With the shift corrected alone, on the old views and the layout tool's
register, the grade still read +6.6 ps at FF input hold and +9.8 ps at FF
output setup, and release 1.1 -8.6 and +8.5 ps at SS input and output setup
and +8.8 ps at FF input setup. Those gaps closed with sign-off's extraction
and register.

Gaps that remain
~~~~~~~~~~~~~~~~

Every corner, path kind and check is within 3.1 ps. Single pin groups
still differ by more than 5 ps, all of them with the view pessimistic:

.. csv-table::
   :header: "Product", "Group", "Check", "Corners and gap (ps)", "Cause"

   grade, ``evict_ready``, input hold, "SS -5.2, TT -7.5, FF -5.1", state-dependent arcs
   grade, ``ins_valid``, input hold, "SS -6.1", state-dependent arcs
   grade, ``lkp_rsp_ready``, input hold, "SS -7.9, TT -5.9", state-dependent arcs
   grade, ring inputs, input setup, "SS -6.5 (slack 3,321 ps)", not traced
   release 1.1, ``lkp_req_valid``, input setup, "SS -19.2, TT -11.0, FF -7.2", the model writer

- State-dependent arcs. The layout tool's own timing on sign-off's
  parasitics gives the same slack as the view (78.0 ps for ``evict_ready``
  at SS), so the model is faithful and the two timers differ. Path by path
  they differ in one cell with ``when`` arcs. ``_31115_`` (OA331x1, B3 to Y)
  is 15.07 ps in the layout tool and 20.07 ps in sign-off. ``_22799_``
  (OAI22x1, A1 to Y) is 13.09 against 18.54 ps. This is also the likely
  cause of the "SS input hold 6 to 12 ps pessimistic" that the port path
  comparison left open.
- Release 1.1's ``lkp_req_valid``. The layout tool's timing of the same
  session puts the worst rising path at 83.4 ps of setup from the clock pin,
  and its view holds 108.4 ps at the same zero slews. The model writer adds
  25 ps that its own report does not show. The exceptions that it leaves
  out (LPN-0006) do not touch this port. The cause inside the model writer
  was not traced.

Bad input
~~~~~~~~~

``tests/cases/handoff_view_delayed.tcl`` copies the grade's views with every
clock-to-output delay of ``scan_out[13]`` 10 ps later::

   tclsh tests/cases/handoff_view_delayed.tcl build/fast/handoff/pfc_top build/cases/handoff_view_delayed 'scan_out[13]' 10
   make GRADE=fast PNR_THREADS=4 handoff-check-wrapper CHECK_VIEWS=build/cases/handoff_view_delayed

It stopped with exit 2::

   SS register-to-port  setup signoff   39.9 ps, view from its clock pin -410.3 ps (-450.2), from the reference register   28.2 ps (-11.7) FAIL
   1 of 12 comparisons differ from the signoff by more than 5.0 ps

The same target on the real views passed all 12. A layout table that names
another reference register than sign-off, and a missing ``view_TT.tsv``,
also stop the comparison (tried on copies in a scratch folder).

Not run
~~~~~~~

- ``make handoff`` itself, because make would have rebuilt the layouts
  from the later picture scripts. Its new lines were read back from
  ``make -n``. The SDC, budget, partition read-back and abstract pin steps
  were not run again, and no input of theirs changed.
- The manifests were written again and list the tree as modified
  (``0bcc369``).
- The handed-off ``pfc_top.spef`` is still the flow's one extraction, while
  the top's views now come from sign-off's. The partition's views are the
  layout's and were not compared.

Top views pin group by pin group
--------------------------------

The comparison of release 1.3 judged the worst slack of each corner, path
kind and check. It passed while single pin groups of the top views stood
up to 19.2 ps off sign-off (section "Gaps that remain" above). We traced
those gaps, mended them where the views are written and compared, and now
judge every pin group. No layout stage input changed, and the abstracts
came out byte for byte.

Release 1.1's ``lkp_req_valid``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We loaded the patched top as the view session does at SS (sign-off's SS
extraction, ``views.sdc``) and set the view's tables beside the timer's own
checks at zero slews. All 552 input checks on ``clk`` agreed within
0.01 ps but the two of ``lkp_req_valid``: the timer read 83.4 ps (rising)
and 89.9 ps (falling) of setup from the clock pin, the view 108.4 and
108.2 ps. The views SDC holds no ``set_driving_cell``, and ``write_sdc`` of
the loaded session lists none, so a port driver is not the cause here.

The worst paths cross ``remap16509`` (NAND3x1), whose B input sits on the
net of the output ``lkp_req_ready``. A load on that port moves the timer's
figure and leaves the view's alone:

.. csv-table::
   :header: "Load on ``lkp_req_ready`` (fF)", "Timer, rising ``lkp_req_valid`` (ps)", "Timer, falling (ps)"

   0, 83.4, 89.9
   4, 85.0, 90.5
   20, 91.3, 95.7
   60, 103.6, 104.5
   92.16, 110.4, 109.7

The view's 108.4 ps lies at 82.5 fF, which with the pin's own 9.66 fF is
the top of the view's load table for that pin::

   max_capacitance : 92.16000;
   index_2("9.6631,23.04,46.08,92.16");

The model writer times every input check with each output at the top of its
table (the limit of its BUFx2 driver), and the timer keeps one slew a pin,
the worst of all arcs into it. The slow edge of the loaded output net at
``remap16509/B`` thus set the slew at ``remap16509/Y`` (20.9 ps unloaded,
42.5 ps at 20 fF) and slowed the next buffer (32.0 to 39.8 ps). A Liberty
check cannot depend on another pin's load, so the view must be written at
the load that the chip is timed with. ``ring_in_ready`` is read inside the
top too, which explains the ring inputs' setup gap of the grade (SS
-6.5 ps, "not traced").

``flow/handoff/views.tcl`` now applies the port loads of the functional
constraints (``set_load 4``) and holds the slew at every pin inside the top
that sits on an output's net. That is 3 pins in release 1.1 and 2 in the
grade (``lkp_req_ready`` or ``ins_ready``, and ``ring_in_ready``) and 23 in
the derivative. In release 1.1's SS view this changed only
``lkp_req_valid``, ``ring_in_valid`` and the minimum period of ``ring_clk``
(1,058.5 to 983.5 ps), and no output arc.

The grade's ready inputs
~~~~~~~~~~~~~~~~~~~~~~~~

The hold gaps of ``evict_ready``, ``ins_valid`` and ``lkp_rsp_ready`` had
two causes, neither of them the state-dependent arcs named above.

- Joined inputs. The view session timed gates with two input pins on one
  net as switching together, sign-off one arc at a time. ``_31115_``
  (OA331x1) has A2 and A3 on ``net6361``, and ``evict_ready``'s hold path
  reaches its output through B3 at 518.75 ps joined and 523.74 ps apart,
  the 5 ps that sign-off's arc showed. The derivative's settings already
  time them apart. ``flow/handoff/views.tcl`` and the top's own timing in
  ``flow/handoff/port_slack.tcl`` now source ``tools/joined_inputs.tcl``.
- One path an endpoint. ``evict_ready``'s worst hold path at FF ends at
  ``u_evict_queue.u_output.out_data[82]`` (D), where sign-off lists a
  register path (32.5 ps from ``storage[0][82]``), so sign-off's facts
  show ``evict_ready`` at 56.2 ps at best. OpenROAD on sign-off's inputs
  (the grade's DEF, its FF extraction, ``func.sdc`` and sign-off's library
  list, run by hand) reads 51.22 ps, the view 51.1 ps.
  ``flow/handoff/compare.tcl`` now takes the top's own timing for a group
  whose worst input path sign-off does not list. In the grade this applies
  to ``evict_ready`` at SS, TT and FF and ``lkp_rsp_ready`` at SS and TT,
  where the same OpenROAD runs read 82.88, 61.24, 51.22, 90.48 and
  65.51 ps, and the top's own timing 82.9, 61.2, 51.2, 90.5 and 65.5 ps.

The top's own timing as a reference
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative was rebuilt after its sign-off run, so no sign-off run read
its DEF and the top's own timing on the flow's extraction served. Against
it the release 1.3 views failed 34 of 84 groups as well as the new ones:
outputs by 5 to 42 ps, and the ring inputs' setup by 2,427 ps. Two causes,
both in the reference and not in the views:

- The layout tool requires an output from the reference register's early
  arrival at setup and late one at hold, and credits the clock tree shared
  with the launching register::

     1302.31 ^ u_merge.part_action[1][15]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
      -28.00 1274.31   clock uncertainty
        9.61 1283.92   clock reconvergence pessimism

  Sign-off takes the late arrival at setup and the early one at hold with
  no credit (OpenROAD on the grade: ``1326.65 ^ u_stash.s6_key[3]``, late,
  and ``0.00`` of credit). The layout session also counts from its own
  reference register, which at TT in release 1.1 is
  ``u_stash.signature[17][10]``, 4.6 ps later than sign-off's
  ``u_stash.u_mem.read_data[52]``, so every port read 4.6 ps off sign-off
  there.
- The ring group of the derivative holds ``ring_rst_n``, whose only path is
  the reset pins' ``set_max_delay`` (694.2 ps). The view holds no arc for
  it.

``flow/handoff/port_slack.tcl`` now times the top without the credit, moves
each port's slack to sign-off's arrivals at sign-off's register (or
at its own where no sign-off run serves) and leaves out paths that only an
exception bounds. Since then the top's own timing of release 1.1 and of the
grade agrees with sign-off within 0.2 ps in every group that sign-off
lists.

The comparison
~~~~~~~~~~~~~~

``flow/handoff/compare.tcl`` keeps the 12 lines of worst slack and now
also judges each group, clock, direction and check at each corner (84 per
product). A group fails when it differs by more than 5 ps or when only one
side has it. Each layout row names the endpoint of its worst path, and the
report says which reference each group was judged against.

Results
~~~~~~~

Each product's ``make handoff-views`` at commit ``f6be65c`` with these
changes, 6 threads, one product at a time. "Before" is the views of the
release 1.3 hand-off script on the same layouts, in the same comparison.
Largest gap of any pin group, view from the reference register minus the
reference, in ps:

.. csv-table::
   :header: "Product", "Reference", "SS before", "SS after", "TT before", "TT after", "FF before", "FF after", "Target"

   release 1.1, sign-off ``pfc_top_eco``, -19.2, -1.7, -11.0, +1.3, -7.2, +1.5, 130 s
   grade, sign-off ``pfc_top_fast``, -6.5, -1.4, -4.6, +1.7, -3.3, -0.8, 152 s
   derivative, own timing, -2.9, -1.5, -1.6, -1.6, -1.6, -1.6, 153 s

The groups that the release 1.3 record left open, after the fix:

.. csv-table::
   :header: "Product", "Group", "Check", "Before (record)", "SS", "TT", "FF"

   release 1.1, ``lookup_request`` in, setup, "SS -19.2, TT -11.0, FF -7.2", +0.1, -0.1, -0.0
   grade, ``eviction`` in, hold, "SS -5.2, TT -7.5, FF -5.1", -0.1, +0.1, -0.1
   grade, ``insert`` in, hold, "SS -6.1", -0.1, +0.1, -0.1
   grade, ``lookup_response`` in, hold, "SS -7.9, TT -5.9", -0.1, +0.0, -0.0
   grade, ``ring`` in, setup, "SS -6.5", +0.0, +0.1, -0.1

Every product reports ``84 of 84 pin groups within 5.0 ps``. The 12 summary
lines moved by at most 3.1 ps (release 1.1, SS input setup, now +0.0).
Joined inputs timed apart moved clock-to-output arcs by at most 0.6 ps and
single input checks by up to 21.7 ps (the grade's ``lkp_req_key[93]`` hold
at SS, whose group's worst port lies elsewhere).

Port by port, the view against the top's own timing (which agrees with
sign-off as above) stays within 1.8 ps in the grade and 2.4 ps in the
derivative. In release 1.1, 31 of 3,048 port checks differ by 5.0 to
7.0 ps, all on ``ins_key`` ports with the heaviest input nets (``[5]``,
``[71]``, ``[95]`` and five more, 9.5 to 15.1 fF): the view reads setup
pessimistic and hold optimistic by the same amount. The view gives such a
net as one pin capacitance, which the BUFx2 of the port drivers sees whole
in the wrapper, while the layout and sign-off see it behind the wire's
resistance. With a BUFx24 on every input on both sides (a scratch copy of
the SS session), ``ins_key[5]`` read -2.8 and +2.6 ps and no port more than
2.9 ps. Their groups stay within 0.2 ps, since other ports are worse. The
rest was not traced.

Bad inputs
~~~~~~~~~~

Each was run with ``make handoff-check-wrapper`` on release 1.1's work
folder and exited 2:

- The release 1.3 views of release 1.1. All 12 summary lines passed, and
  the groups failed::

     SS lookup_request clk in setup: view from the reference register 14.6 ps, signoff 33.8 ps (-19.2) FAIL
     81 of 84 pin groups within 5.0 ps of the signoff

- ``tests/cases/handoff_view_delayed.tcl`` with ``lkp_req_ready`` 10 ps
  later. The 12 summary lines passed, and 6 groups failed.
- ``tests/cases/handoff_view_without_arcs.tcl``, a copy without the arcs
  of ``lkp_req_ready``::

     SS lookup_request clk out setup: view - ps, signoff 208.4 ps, nothing to compare FAIL

The same target on the real views passed all 84.

What failed on the way
~~~~~~~~~~~~~~~~~~~~~~

One run of release 1.1 wrote its views from the flow's extraction although
sign-off's run matched the DEF, and the comparison stopped on it
(``sign-off counts clk at SS from u_stash.u_mem.read_data[52]$_DFF_P_/CLK,
but build/handoff_work/layout_SS.tsv measured another register``). The
Makefile looked the run up with ``python3 ... | grep -qx``, and under
``pipefail`` the listing's broken pipe (``BrokenPipeError``) after grep's
first match made the lookup fail. It did so 36 times in 200 tries on this
machine, under load from other jobs. grep now reads every digest, which
failed 0 times in 200. The run was repeated, and the figures above are
from the repeat.

One corner a session
~~~~~~~~~~~~~~~~~~~~

The log of each of the top's view sessions lists the libraries read: those
of its own corner and the partition's view of that corner, nothing else,
for all three products. The partition views that the hand-off copies were
written the same way (their logs in ``build/pfc_part/views`` and
``build/fast/pfc_part/views``). Their fastest clock-to-output falls with
the corner as it should: release 1.1's partition 282.5, 196.1 and 145.9 ps
at SS, TT and FF, the grade's 320.4, 226.6 and 168.2 ps, and the tops
153.1, 105.4 and 78.2 ps (release 1.1). The FF sessions read both of the
kit's SIMPLE RVT FF files, whose contents are equal byte for byte.

The partitions read 45 (release 1.1) and 102 (grade) of their outputs
inside too. Copies of their SS views written with those slews held, in a
scratch folder, moved the input checks by at most 2.1 ps (the grade's
``op_flush`` setup) and the grade's minimum period of ``clk`` from 871.0 to
822.0 ps. The released partition views stay as they are.

Not run
~~~~~~~

- ``make handoff`` as a whole. The stamps of the layout stages no longer
  match the build, so make would rebuild the layouts. We ran
  ``handoff-views`` for each product with every layout input given to make
  with ``-o``, also in the budget step's own make call, and read the
  commands back from ``make -n`` first.
- Sign-off of the rebuilt derivative. Its views come from the flow's
  extraction and were judged against the top's own timing.
- The OpenROAD sessions above were run by hand and are no part of the
  target.
- The manifests name ``f6be65c`` and a modified tree.
