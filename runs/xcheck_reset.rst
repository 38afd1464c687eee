Four-state reset check
======================

``make xcheck`` runs ``pfc_top`` in the four-state simulator with every
register and memory starting unknown. Every input is driven to a known value
from time 0, and both reset pins are held low for 60 ns from time 0. From the
fifth edge of each clock on, half a cycle after each edge, the testbench
samples every valid and ready, ``lkp_rsp_hit`` and ``lkp_rsp_stash``, and the
fields of any valid response, record or ring word. It keeps sampling through
the clear after reset, a ring read of ``ID``, a write of ``SWEEP_INTERVAL``,
four inserts into one set, five lookups, a fifth insert that evicts a cold
way, and a last lookup. The run fails at once when the outputs are already
known before the reset has acted, since the start would then not have been
unknown.

First run
---------

The first run on the RTL of the day found two outputs unknown:

.. code-block:: text

   xcheck: 821 core and 93 ring edges judged, 1168 unknowns
   xcheck: lkp_rsp_hit unknown on 584 edges, from 4.710 to 553.896 ns
   xcheck: lkp_rsp_stash unknown on 584 edges, from 4.710 to 553.896 ns
   xcheck: 6 responses, 5 hits, 1 records
   xcheck FAIL

Both bits come from the output register of the response queue, which had no
reset, so they stayed unknown with ``lkp_rsp_valid`` low until the first
response wrote the register. The RTL now resets the output register of the
response and eviction queues, and the same testbench passes:

.. code-block:: text

   xcheck: ports open 264 core cycles after release
   xcheck: 821 core and 93 ring edges judged, 0 unknowns
   xcheck: 6 responses, 5 hits, 1 records
   xcheck PASS

.. list-table::
   :header-rows: 1

   * - RTL
     - Unknown outputs
     - Unknown samples
     - Result
   * - before the queue reset
     - ``lkp_rsp_hit``, ``lkp_rsp_stash``
     - 1,168
     - fail
   * - with the queue reset
     - none
     - 0
     - pass

Bad input
---------

``tests/cases/xcheck_unknown_input.patch`` leaves ``mbist_mode`` undriven in
the testbench. It was applied to a copy outside the repository and run with
``make xcheck XCHECK_TB=build/cases_xcheck/xcheck_unknown_input_tb.sv``, and
it failed as it must. The first run, on a full copy of the testbench, gave:

.. code-block:: text

   xcheck: 660 core and 74 ring edges judged, 338 unknowns
   xcheck: ins_ready unknown on 169 edges, from 308.034 to 624.546 ns
   xcheck: lkp_req_ready unknown on 169 edges, from 308.034 to 624.546 ns
   FATAL: tests/cases/xcheck_unknown_input_tb.sv:138: core ports still closed 601 cycles after reset

The rerun from the patch, on the frozen RTL, stopped on the same outputs::

   ERROR: build/cases_xcheck/xcheck_unknown_input_tb.sv:125: lkp_req_ready unknown at 309.918 ns (core clock)
   ERROR: build/cases_xcheck/xcheck_unknown_input_tb.sv:125: ins_ready unknown at 309.918 ns (core clock)

The open path of the target was also tried once. With a row ``xcheck`` in
the list of open items that named only ``lkp_rsp_hit``, the first run above
ended with ``lkp_rsp_stash unknown and not pending`` and failed. With both
names in the row it ended open and passed.

What it does not show
---------------------

- The RTL's ``if`` and ``case`` take an unknown condition as false, so an
  unknown that only reaches a condition can stay hidden. An undriven
  ``evict_ready`` left ``evict_valid`` known and the record unread, and was
  caught only by the count of records.
- The run covers one reset of both domains together from the start. Resets
  of one domain alone, and resets in mid-traffic, are left to the testbench
  of the sign-off runs, which is two-state.
- The netlists are not run here.
