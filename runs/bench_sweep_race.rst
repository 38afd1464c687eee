Sweep clears against the victim choice
======================================

Victim select merges the reference bits read at ``T+1`` with every
reference-bit write that the memory takes at ``T+1``, ``T+2`` and ``T+3``,
and the insert's own bit is written at ``T+4`` (specification, sections
Insert and victim select and Reference bits). The bench checked the hit side
of this merge at every offset, but no case timed a clear of the clock hand
into those edges. A clear merged into the wrong set, or lost at the read
edge, passed all twelve runs, as the bad inputs below show.

The case
--------

The sweep race runs at the end of ``test=races``, since the sign-off takes
at most twelve bench runs. ``+test=sweep_race`` runs it alone. It writes
``SWEEP_INTERVAL`` to 256 and then ``SEED_LO``, whose flush returns the hand
to row 0 with its counter cleared. From then on the hand clears row ``k mod
32`` at a known edge, one interval apart. We fill 39 sets of ``u_part0``,
wait one turn so that every row is clear, and run 39 trials, one every third
hand step, so that every row is raced.

In each trial three lookups set the bits of the set to 1 1 0 1 (way 2 cold),
and an insert of a new flow is timed so that the clear of row ``r`` falls
``d`` edges after its read edge, for ``d`` from -4 to 8. Further inserts
into the same set follow until one spills, so the records show every way
that lost its bit. Three kinds of set are raced at each offset:

- a set of row ``r`` itself;
- set ``8r-1``, the last set of the row below, whose neighbour ``8r`` is
  cleared;
- set ``8r+8``, the first set of the row above, whose neighbour ``8r+7`` is
  cleared.

The bench's table keeps the reference bits and applies each clear of the
hand before or after the insert by the rule above. The records must equal
the table's, in order, and a lookup of every flow of the set must then find
it where the table has it. Two timings are not in the documents and were
read from the RTL: the partitions' clear ends 3 edges before
``lkp_req_ready`` rises, and an insert accepted at edge ``a`` reaches the
partition's input register at ``a + 8``. A change in either moves the
trials off their offsets, and the case then fails.

Results
-------

Records per trial, by the way that held the flow. ``new`` is the flow of
the timed insert.

.. list-table::
   :header-rows: 1

   * - Clear edge from the read edge
     - Set of row ``r``
     - Set ``8r-1`` or ``8r+8``
   * - -4 to -1 (in the read data)
     - way 0, then ways 1, 2, 3
     - way 2, then a spill
   * - 0 to 2 (merged)
     - way 0, then ways 1, 2, 3
     - way 2, then a spill
   * - 3 (the port is the insert's, the clear is taken at ``T+5``)
     - way 2, then ways 0, 1, ``new``, 3
     - way 2, then a spill
   * - 4 to 8 (after the choice)
     - way 2, then ways 0, 1, ``new``, 3
     - way 2, then a spill

All 39 trials give the expected records. A few lines of the log:

.. code-block:: text

   sweep race own row   offset  2 row 18 set 145: bits 1101, records way0/1 way1/1 way2/1 way3/1
   sweep race own row   offset  3 row  3 set  28: bits 1101, records way2/1 way0/1 way1/1 new/1 way3/1
   sweep race row below offset  0 row 12 set  95: bits 1101, records way2/1

``test=races`` now runs 59,235 cycles instead of 12,595, and 0.56 s of the
sign-off's 3.2 s of simulation over the twelve runs. Bench seeds 1, 2 and 3
also pass.

Bad inputs
----------

Each patch in ``tests/cases`` was applied to a copy of the RTL, never to
``rtl/``, and all runs of the bench were made on the copy.

.. list-table::
   :header-rows: 1

   * - Patch
     - Change in ``pfc_part_victim``
     - Twelve runs before the case
     - With the case
   * - ``broken_sweep_clear_at_read.patch``
     - the clear taken with the read is not kept
     - all pass
     - ``test=races`` fails, 1 of 39 trials
   * - ``broken_sweep_clear_next_row.patch``
     - a clear is merged into the sets of the row below it
     - all pass
     - ``test=races`` fails, 6 of 39 trials

.. code-block:: text

   ERROR: sweep race own row offset 0 row 26 set 209: records way2/1 way0/1 way1/1 way3/1, expected way0/1 way1/1 way2/1 way3/1
   BENCH FAIL sweep race: 1 of 39 trials with the wrong records

   ERROR: sweep race row below offset 0 row 12 set 95: records way0/1 way2/1, expected way2/1
   ERROR: sweep race own row offset 2 row 18 set 145: records way2/1 way0/1 way1/1 way3/1, expected way0/1 way1/1 way2/1 way3/1
   BENCH FAIL sweep race: 6 of 39 trials with the wrong records

Bench check
-----------

``signoff run --only lock,design,bench`` at both levels:

.. list-table::
   :header-rows: 1

   * - Level
     - lock
     - design
     - bench
   * - partition
     - PASS
     - PASS (14 of 14)
     - PASS (15 of 15), 220 s at ``-j 2``
   * - top
     - PASS
     - PASS (14 of 14)
     - PASS (16 of 16), 226 s at ``-j 2``

A first try with the case as a thirteenth run failed the design check
(``bench/runs: 13 runs (at most 12)``), which is why it now follows
``test=races``.

Not checked
-----------

- Only ``u_part0`` is raced. The other partitions are the same block.
- A clear held back by a lookup's hit update, rather than by the insert's
  own write, is not timed against a choice.
- Mutants, coverage and the gate-level runs were not repeated with the case.
- The interface note says that the clears used are those done before the
  choice. Whether a clear at the choice edge itself counts is fixed only by
  the specification (``T+3`` is merged). Neither document says whether a
  clear that waits for the port moves the later ones. The RTL keeps the
  interval from the tick, and the case depends on that.
