Release 1.1 bench: the level registers
======================================

Release 1.1 adds ``STASH_LEVEL`` (0x0D) and ``EVICT_LEVEL`` (0x0E), which the
interface note defines in section "Level registers". The reference model, the
testbench and the bench's run list change by patches in ``eco/``, applied to
the ECO's copy of the sources, so the release 1.0 bench at the root still
runs on release 1.0's RTL.

The model
---------

The ports show neither the edge at which a stash entry is chosen or written
nor the edges at which a record enters or leaves the queue memory. The model
therefore keeps each level as the range of values that the note allows at
each core edge, and the range closes to one value whenever every insert is
known to be done with its outcome predicted:

- stash: the settled count, plus the pending spills into a free entry, less
  one while a replacement may be in flight;
- queue: the records surely and possibly written since the last clear, less
  those delivered, less up to four read out towards ``evict_valid``;
- a seed flush, a core reset and the clear after ``mbist_mode`` falls each
  open the range down to 0 until the bench sees the clear done.

A ring read crosses clocks, so the edge at which the core samples a level is
not seen at the ports. Each read passes when its value lies in the model's
range at some edge from the one at which its header entered the node to the
one at which the last word of its answer left.

Under the workload's traffic the outcomes are not known, so the workload
also checks every read once the traffic has stopped:

- queue: each delivered record is matched with the earliest insert that could
  have caused it (same set for a cold victim, same signature for a conflict,
  within the settle time for the stash). Records leave in the order written,
  so each record's earliest write is at least the one before it. The records
  delivered after an edge whose earliest write lies at or before it bound the
  records held there;
- stash: every inserted key is looked up at the end. An entry held at an edge
  either stays to the end and was spilled by an insert of its key accepted
  by then, or is replaced later with a stash record delivered after the edge.
  A stayer counts from below once it was hit as a stash entry, or once the
  last insert of its key had the settle time to finish.

The new checks
--------------

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
   * - ``test=workload``
     - a reader on the ring reads ``LOOKUP_COUNT``, ``STASH_LEVEL`` or
       ``EVICT_LEVEL`` at random gaps, from the start of the fill to the end
       of the mixed traffic, each read against the model's range and, at
       the end, against the bounds above. Its own random stream leaves the
       traffic, and so the throughput figure, as in release 1.0
   * - ``test=levels`` (new)
     - both registers after the start-up resets as the first access; the
       stash filled to its depth (64), then every entry replaced by round
       robin and 8 signature conflicts; a write of each register answers with
       the error bit and changes nothing; 64 cold victims and 4 stash-full
       spills with ``evict_ready`` low give 68 records and ``EVICT_LEVEL``
       64; a ring reset alone with both at their limits, the first access
       after it a level read; the drain; a seed flush while 40 held records
       leave; a march entered and left with 20 entries and 30 records; a core
       reset in mid-traffic with a level read handed to the node as it ends;
       both resets with a level read as the first access. A reader checks
       both registers against the model throughout
   * - ``test=ring``
     - both registers read 0 after reset and are read-only; 0x0F, 0x10,
       0x11, 0x1D and the old high addresses answer with the error bit
   * - ``test=resets +seed=1 +reseed=2``
     - the two reset runs of release 1.0 in one run, each seed restarting the
       traffic generator, so that the level run fits in the twelve that
       sign-off takes. Nothing of either was dropped

The exact values in ``test=levels`` are those that the note fixes: 0 after
each clear and reset, the stash count at rest, 64 with 68 records held. For
30 and 40 held records the note allows 26 to 30 and 36 to 40, and the run
expects the lower end, which holds when the four places have filled with
``evict_ready`` low (the note's section "Eviction").

Run times
---------

The sign-off's build, each run timed alone on one thread at commit
``19f9805``:

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles
     - Seconds
   * - ``test=workload``
     - 47,819 (41,643 in release 1.0)
     - 0.44
   * - ``test=levels``
     - 34,966
     - 0.20
   * - ``test=resets +seed=1 +reseed=2``
     - 106,252
     - 0.59
   * - ``test=ring``
     - 28,097
     - 0.25
   * - the other eight
     - as in release 1.0
     - 1.4 together

The sign-off reports 2.4 s of RTL simulation over the twelve runs (4.4 s in
a run on a busier machine), against 40 s. The workload's 6,176 extra cycles
are the final lookups of every key.

Sign-off
--------

``signoff run signoff/pfc_top_eco.toml --only design,bench,mutants,coverage
-j 8``, with ``--out`` set to a scratch folder, at commit ``19f9805`` after
``make eco-sources``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Bar
   * - design
     - PASS, 14 of 14
     -
   * - bench
     - PASS, 12 runs, 2.4 s of RTL simulation
     - twelve runs, 40 s
   * - mutants, all
     - 29 of 30 caught, 1 proved equivalent, 1 set aside
     - 26 of 30
   * - mutants, control
     - 18 of 20 caught, 1 proved equivalent
     - 14 of 20
   * - coverage
     - lines 100% (951 of 951), branches 99.5% (436 of 438)
     - 90%
   * - bench figures
     - ``mixed_lookups_per_kcycle`` 944, ``distinct_lookups_per_kcycle``
       1000, ``lookup_latency_cycles`` 10, ``mbist_cycles`` 5,297
     - as in release 1.0

The two branches left are those of release 1.0's run, in the flush control
and the insert engine. The new logic needed no coverage exclusion. A first
run at commit ``945dab7``, before the stash bound took the settle time,
gave the same verdicts.

The mutant draw comes from each expression's text, and the patch left the
draw of release 1.0's top unchanged: the same 53 mutants, none of them in
the new logic, and the same three survivors.

Survivors of release 1.0
------------------------

No test at the ports can tell any of the three from the design, for these
reasons taken from the RTL.

- Survivor 4 sets ``element`` of the BIST sequencer to 4 instead of 0 when
  it is reset. Every start of a march loads 0, so the reset value only lasts
  from the rise of ``mbist_mode`` to the first start, with the sequencer
  idle. There ``bist_valid`` and ``bist_write`` are 0, and ``element`` only
  reaches ``bist_value``. That goes to the data inputs of disabled memories
  and to the collars' expected-value registers, whose compare waits for a
  read command. The fail bits, ``STATUS`` and ``MBIST_CYCLES`` do not see it.
- Survivors 96 and 102 drop the core reset of ``res_ins_valid`` in
  ``u_part3`` and of ``insert_ref`` in ``u_part1``. The stage before each
  is reset, so without its own reset the register holds the old value for
  one edge after the reset arrives and 0 from the second edge on. The stage
  after each is reset by the same signal: ``insert_write`` after
  ``insert_ref``, and the insert engine's result flags and the queue's
  staging flags after ``res_ins_valid``. The insert contexts that
  ``res_ins_valid`` also loads are written again by the next insert before
  they are read. The extra value therefore always meets a register still in
  reset. The core reset is a registered copy of the pin and lasts as many
  edges as the pin is low, and the note's minimum of 40 ns is 42 core edges,
  so only a reset that covers a single edge, outside the interface, shows
  either mutant. The core resets in mid-insert of ``test=resets`` and
  ``test=levels`` pass on both.

Second mutant draw
------------------

A second draw of the patched top (``--seed 2``) at commit ``4eb0124``
passed its bars with 26 of 30 caught over all modules and 20 of 20 in control
logic. The four survivors all lie in release 1.0's memory BIST logic. Each
collar takes the background of its writes and of its compares from the same
signals, so against a clean memory none of them sets a fail bit. Only a
planted fault can show them, and the memory models plant one kind: bit 3 of
every macro of a kind reads 1.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change
     - Outcome
   * - 5
     - in the collar of ``u_part1`` way 0, the odd bits always take the
       inverse of the solid value
     - caught by ``test=mbist_fault`` with the fault in the 256x128 macros
   * - 6
     - the eviction queue collar swaps the solid and checkerboard backgrounds
     - no test at the ports with the bench's memory models
   * - 15
     - bit 125 of a functional stash write is 1 instead of 0
     - no test at the ports
   * - 19
     - element 4 of the march, down(r1, w0), writes 0 twice instead of
       reading first
     - no test at the ports with the bench's memory models

Survivor 5 expects bit 3 of macro 5 to be 1 in the first read element of the
solid pass (up r0), which the fault matches. The fault is first seen by the
next element, whose reads expect ones, so the fail bit rises 512 commands
late. ``run_march`` now reads ``MBIST_FAIL_LO`` and ``MBIST_FAIL_HI`` inside
the first read element and expects every faulty macro's bit there. The reads
are sent once 264 cycles have passed since the answer to the start (the 256
writes of element 0 and 8 cycles for the fail bit to settle), and the bench
fails if their answers come back 768 cycles or more after the start's header,
when the first read of ones may have run. In every march of the bench the
reads lie 280 to 561 cycles after the start. The mutant's run ends with::

    BENCH FAIL fail bits c7bdcf in the first read element, expected c7bdef

We found no test for the other three, for these reasons taken from the RTL:

- Survivor 6 writes and expects its own background, and each pass begins by
  writing all 64 words, so a clean queue memory matches in both designs.
  With bit 3 stuck at 1 in both halves, the design fails at the first read
  of element 1 (address 0, where the solid background expects 0) and the
  mutant at the second (address 1, where the checkerboard expects 0), two
  commands later. The fail bits stay set until the next start, so from then
  on both read the same. Two cycles are well inside the uncertainty of a
  ring read, whose sampling edge in the core is not seen at the ports. A
  march with the solid background alone (``MBIST_CTRL`` 0x0001) gives the
  same result. The queue memory holds the other pattern after the march,
  but the clear after ``mbist_mode`` falls empties the queue, and every
  record is written before it is read. A bridge between neighbouring bits
  would show the mutant, since only the checkerboard finds it.
- Survivor 15 changes bit 125, one of the three spare bits above the valid
  bit that the stash writes as 0. Functional reads use bits 124:0 only. In
  march mode the collar writes its own pattern, and element 0 of each pass
  writes all 128 words before the first compare. The stored bit therefore
  reaches no output and no compare.
- Survivor 19 keeps the number of commands, so ``MBIST_CYCLES`` and
  ``STATUS`` are unchanged, and every memory holds 0 after element 4 as
  before. It only drops the reads of element 4. A clean memory fails none
  of them in either design. With bit 3 stuck at 1, element 1 of the solid
  pass sets every faulty macro's bit before element 4 starts, and nothing
  clears it. Only a fault that element 4 alone finds would show the mutant,
  for example a write of 1 in element 3 that clears a cell at a higher
  address already written, and the memory models plant no such fault.

Both draws ran after ``make eco-sources`` at commit ``8c73d87``, with
``--out`` set to a scratch folder and the machine shared with a larger run:

- ``signoff run signoff/pfc_top_eco.toml -j 4 --only design,bench,mutants,coverage``
- ``signoff run signoff/pfc_top_eco.toml -j 4 --only mutants --seed 2``

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - At ``8c73d87``
     - Bar
   * - design
     - PASS, 14 of 14 (``19f9805``)
     - PASS, 14 of 14
     -
   * - bench
     - PASS, 12 runs, 2.4 s (``19f9805``)
     - PASS, 12 runs, 3.9 s of RTL simulation
     - twelve runs, 40 s
   * - coverage
     - lines 100%, branches 99.5% (``19f9805``)
     - lines 100% (951 of 951), branches 99.5% (436 of 438)
     - 90%
   * - mutants, default draw, all
     - 29 of 30 (``19f9805``)
     - 29 of 30 caught, 1 proved equivalent, 1 set aside
     - 85%
   * - mutants, default draw, control
     - 18 of 20 (``19f9805``)
     - 18 of 20 caught, 1 proved equivalent
     - 70%
   * - mutants, second draw, all
     - 26 of 30 (``4eb0124``)
     - 27 of 30 caught, 1 set aside
     - 85%
   * - mutants, second draw, control
     - 20 of 20 (``4eb0124``)
     - 20 of 20 caught, 2 proved equivalent, 1 set aside
     - 70%
   * - ``mbist_cycles``
     - 5,297 (``19f9805``)
     - 5,254
     -

The default draw leaves the three survivors of release 1.0 (4, 96 and 102),
and the second draw leaves 6, 15 and 19. The other bench figures are as
before (``mixed_lookups_per_kcycle`` 944, ``distinct_lookups_per_kcycle``
1000, ``lookup_latency_cycles`` 10). The bench's march figure counts from the
start's header to the answer of the poll that sees done, and the two reads
in the first element shift the polls, so it fell by 43 cycles.
``MBIST_CYCLES`` still reads 5,125. The second draw proved one more control
mutant equivalent than the first run of that draw, which had set it aside.

Not checked in this step:

- The new reads check the fail bits in the first read element of the solid
  pass only. Later elements and the checkerboard pass are still judged by
  the sticky bits at the end.
- The memory models have neither a bridge between neighbouring bits nor a
  coupling fault between addresses, so survivors 6 and 19 stay. Adding
  either would change the models that release 1.0 also uses.
- Gate-level runs of the ECO's netlist with the new reads were not made.

Bad inputs
----------

Six patches in ``tests/cases`` break the new logic. Each was applied after
``eco/`` to a copy of the sources outside the build folder, the bench was
built with the sign-off's simulator options (C++ at ``-O0``), and
``test=levels``, ``test=workload`` and ``test=ring`` ran on it. The run
record "Flow checks on bad inputs", section "Level registers", lists them.
Release 1.0's bench passes its workload on all six.

Not checked
-----------

- The workload barely moves either level: the clock hand at its default
  interval leaves a cold way in nearly every set, so the stash ends with one
  flow, and with ``evict_ready`` high 95% of the time the queue holds at most
  one record. Its checks catch a level that drifts or a swapped decode, while
  the limits, the dip of a replacement and the clears are checked by
  ``test=levels`` alone.
- A queue level that also counts the four places beyond the queue is only
  caught at the full queue of ``test=levels``, since below it the note
  allows the range.
- The workload's bounds lean on two rules of the model that the documents
  leave open: an accepted insert is done after 256 cycles with
  ``evict_ready`` high, and an insert of another partition can replace a
  stash entry within that time. The level run's exact values at 30 and 40
  held records rest on the four places filling.
- The model's range opens one step early for an insert, from the edge at
  which it is accepted rather than the edge at which its entry or record is
  written, and closes only when the bench settles.
- A read in the very cycle of a change is reached only by the random gaps
  of the readers, not timed to the edge.
- The bad inputs were built from the patch of the RTL as it stands. A new
  RTL patch may move their lines.
- Gate-level runs of the ECO's netlist with these benches were not made.
