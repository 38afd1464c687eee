Layout tool's own steps behind plain names
==========================================

The layout scripts are meant to keep to OpenROAD's commands and options, with
everything that belongs to the layout tool alone kept in the tool folder. We
compared every command and option in ``flow/`` (with ``flow/check`` and
``flow/handoff``), ``signoff/flat/``, ``signoff/readpath.tcl``,
``tests/cases/`` and the constraint files with what OpenROAD offers. Seven
commands and options of the layout tool's own were used in nine places. The
layout checks walked wire shapes through an odb iterator that OpenROAD's Tcl
lacks, and two flat checks walked cones under fan-in names that neither tool
has.

Each now calls a step with a plain name, defined in the tool folder on the
layout tool's command. Every layout session runs one hook that loads those
steps before the stage script, so the scripts that call them need no change
in how make runs them. The tool folder's README gives the command behind each
step.

How we decided
--------------

- OpenROAD's ``help`` and ``help NAME`` list its commands and their options.
  A Tcl walk over every namespace (``info commands``) also found the commands
  that ``help`` leaves out, such as ``drt::check_drc``, whose own argument
  parser takes ``-output_file``.
- A parser read every command and every option of the scripts, brackets and
  braces included, and looked each up in OpenROAD's lists. The odb methods
  were compared by class, with a method of a base class (``dbBox`` for
  ``dbSBox``) counted for its subclass.
- One build of both levels to GDS on main before the change ran with a Tcl
  execution trace on every command of the layout tool and recorded each
  command and option that a script called. It found the same seven, and
  others only inside the tool's own repair step. The odb iterator, which the
  trace did not cover, was found by the parser.

Findings
--------

Line numbers are those before the change (main at ``eeacefd``).

.. list-table::
   :header-rows: 1

   * - What the script did
     - Where
     - In OpenROAD
     - Now
   * - clock tree built with a skew limit option
     - ``flow/cts.tcl:20``, ``flow/pfc_top/cts.tcl:40``
     - no such option (``help clock_tree_synthesis``)
     - ``build_clock_tree``
   * - area price of the setup repair, an option of ``set_opt_config``
     - ``flow/load.tcl:108``
     - no such option (``help set_opt_config``)
     - ``set_area_per_period``
   * - extraction rules read for the estimates
     - ``flow/detailed_route.tcl:11``
     - no such command
     - ``use_extraction_rules``
   * - repair on extracted parasitics, setup and hold
     - ``flow/detailed_route.tcl:19``
     - no such command
     - ``repair_routed_setup_and_hold``
   * - repair on extracted parasitics, setup alone
     - ``flow/eco.tcl:17``
     - no such command
     - ``repair_routed_setup``
   * - route violations counted without routing, an option of
       ``detailed_route``
     - ``flow/detailed_route.tcl:25``
     - no such option (``help detailed_route``)
     - ``report_route_violations``
   * - extraction handed to the timer, an option of ``extract_parasitics``
     - ``flow/detailed_route.tcl:27``
     - no such option (``help extract_parasitics``)
     - ``extract_for_timing``
   * - wiring check for opens and dead ends
     - ``flow/finish.tcl:23``
     - no such command
     - ``check_routed_wiring``
   * - walk over the shapes of each signal wire
     - ``flow/check/floorplan.tcl:268``, ``:438``
     - the iterator is not in OpenROAD's Tcl (``info commands odb::*``)
     - ``foreach_wire_shape``
   * - fan-in and fan-out cones as ``all_fanin`` and ``all_fanout``
     - ``signoff/flat/mbist_exceptions.tcl:358``, ``:449``, ``:459``,
       ``:561``, ``:568``, ``:572``, ``:573``,
       ``signoff/flat/clock_tree.tcl:160``
     - neither tool has these names; an alias hook mapped them onto
       ``get_fanin`` and ``get_fanout``, which OpenROAD has with the same
       options
     - ``get_fanin`` and ``get_fanout``, alias hook removed
   * - synthesis summary line found by its message code
     - ``Makefile:81``
     - a message of the synthesis tool
     - ``synth_summary`` in the tool folder's make include

Kept as they were, since OpenROAD has them:

- ``drt::check_drc -output_file`` in ``flow/finish.tcl:21``, not listed by
  ``help`` but defined with that option.
- ``get_cells -hier`` in the MBIST exception and clock tree checks. ``help`` gives
  ``-hierarchical``, and OpenROAD took ``-hier`` on a two-cell netlist with
  the same result.
- The ``sta::`` calls of ``flow/corners.tcl`` and
  ``signoff/flat/flat_timing.tcl``, and ``define_scene -liberty``,
  ``write_timing_model -library_name``, ``write_abstract_lef
  -bloat_occupied_layers``, ``read_spef -path``, ``report_arrival -scene``,
  ``set_input_delay -reference_pin`` and the rest, all in OpenROAD's lists.
- Every command and option of the constraint files.

Rebuild from empty
------------------

A fresh clone at commit ``c736eec`` (the change merged with main at
``eeacefd``), with an empty ``build/``, ran::

   make route-pfc_part views-pfc_part gds-pfc_part route-pfc_top gds-pfc_top

at eight threads, which the Makefile pins. It ended with exit 0 in 191 s of
wall time. A second clone at ``eeacefd``, main before the change, was built
the same way for the figures before. The commits that main took after
``c736eec`` change documents and the ECO's patches only, none of the flow's
scripts, settings, constraints or make files.

.. list-table::
   :header-rows: 1

   * - File
     - Release 1.0
     - Before (``eeacefd``)
     - After (``c736eec``)
   * - ``pfc_part.def``
     - ``3410553371ba8debee7b16324b8b0c24``
     - ``3410553371ba8debee7b16324b8b0c24``
     - ``3410553371ba8debee7b16324b8b0c24``
   * - ``pfc_top.def``
     - ``dd9ccb1766eddf2d5d3609200a164b0d``
     - ``dd9ccb1766eddf2d5d3609200a164b0d``
     - ``dd9ccb1766eddf2d5d3609200a164b0d``

The final netlists and parasitics of both levels, the partition's abstract
and its Liberty views at SS, TT and FF, and the stage reports of slack,
skew, DRC and antennas were also equal byte for byte. The GDS files differ
only in the dates that KLayout writes into the library and structure
headers. With those fields zeroed, both levels' GDS are equal. The routed
slack at the end of the flow stayed as before::

   pfc_top  SS setup 12.6  SS hold 32.7  FF setup  77.1  FF hold 10.8
   pfc_part SS setup 14.4  SS hold 15.6  FF setup 119.2  FF hold 12.5

Checks on the rebuilt layout
----------------------------

Each target ran in both clones, and each printed the same lines before and
after. The 41 report files that they write were equal byte for byte.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
     - Time after
   * - ``check-pfc_part``
     - pass, 9 of 9
     - 4 s
   * - ``check-final-pfc_part``
     - pass, 9 of 9
     - 5 s
   * - ``check-final-pfc_top``
     - pass, 17 of 17, with 686,550 wire and via shapes read
     - 7 s
   * - ``mbist-exceptions``
     - pass, the partition with none and the top with its six crossing
       bounds
     - 7 s
   * - ``clock-tree``
     - both corners measured
     - 10 s
   * - ``readpath``
     - pass at both levels
     - 5 s
   * - ``flat``
     - pass in every mode and corner
     - 21 s
   * - ``budgets``
     - pass at SS and FF
     - 13 s
   * - ``handoff``
     - exit 0 in 62 s. 32 of the 34 files in the manifest were equal byte
       for byte, and the two GDS differ only in their dates
     - 62 s

Every bad input in ``tests/cases`` that goes through a changed script or
session also ran in both clones, and each failed with the same lines before
and after:

- ``broken_top_final.tcl`` and ``broken_part_final.tcl``, then
  ``check-final-LEVEL CHECK_FINAL_STAGE=broken``: 0 of 17 and 0 of 9 passed.
- ``broken_layout.tcl``, then the floorplan check on that copy of the placed
  partition: 0 of 9 passed.
- ``check-final-pfc_part CHECK_FINAL_STAGE=place_detail``: ``no signal wire
  in a database that should be routed``. A stage that does not exist stopped
  while loading.
- The four ``mbist_*.sdc`` cases and the two ``clock_tree_*.sdc`` cases, each
  with its documented failure.
- ``readpath_gate.v``: ``2 read data pins of pfc_top reach other logic than
  flop D pins``.
- ``unmatched.sdc`` and ``unconstrained.sdc`` in the constraints stage:
  ``port 'op_lookup_valid' not found`` and ``430 endpoints or clock pins
  untimed``.
- ``handoff_sourced.sdc`` and ``handoff_unmatched.sdc`` through
  ``handoff-check-sdc``.
- ``handoff_broken_abstract.tcl`` through ``handoff-check-abstract``: 0 of
  6 passed. ``handoff_broken_views.tcl`` through the read-back of the
  views at SS: ``read-back pfc_part SS FAIL`` and ``read-back pfc_top SS
  FAIL``, with the same counts.

A second build of both levels after the change, traced the same way and
followed by the checks and the hand-off, gave the same DEFs. Every command
or option of the layout tool's own that it recorded was called from a step
or hook of the tool folder, or from inside the tool's own repair.

Not run
-------

- The sign-off command, in any part. The hand-off therefore compared the
  top's view with no sign-off run and said so.
- ``make ci``, the equivalence proof, the scan shift simulations and the
  four-state check. None of their scripts changed, and the netlists are the
  same.
