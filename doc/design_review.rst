Pangani-FC design review
========================

The plan was reviewed against the owner's requirements before design work
began, and again by reading it against the requirements once the first
specification stood. Each row gives a failing case that the reviewers worked
through, its severity, the fix that the specification now carries, and the
test or run that covers it. Bench runs are named by their plusargs
(``test=NAME``); assertions sit in the RTL and fire in every run.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Two partitions' inserts meet on one stash entry: one updates it in
       place while the other evicts it at the round-robin pointer, and the
       unmasked write of the first loses the second's key with no record.
     - high
     - The stash has one owner at a time and each transaction (probe and
       update, or choose, evict and refill) runs to its end. The pointer
       advances when an entry is chosen.
     - ``test=races`` (every relative cycle, checked against the model);
       assertion that stash transactions never overlap
   * - R2
     - An insert reads set 9, a lookup of way 2's key reads it one cycle
       later, and the insert takes way 2 as cold before the lookup's hit
       reaches the reference bit. The lookup reports a hit on a key that is
       evicted as cold in the same instant.
     - high
     - The dispatcher holds lookups of the insert's set from its read to its
       write. Victim select merges every reference-bit write taken since
       the read.
     - ``test=races``; partition assertion on the held set; scoreboard
       check that no key hits after its eviction record
   * - R3
     - With 12-bit signatures a full stash holds equal signatures, a lookup
       then reads two entries and stalls dispatch, and distinct-partition
       traffic falls below one lookup per cycle.
     - high
     - A spill whose signature is present replaces that entry (reason 3), so
       signatures stay unique and a lookup reads at most one entry.
     - ``test=distinct`` with a full stash and forced collisions
       (``distinct_lookups_per_kcycle``); assertion on unique signatures
   * - R4
     - One dispatch register gives an insert's read and write two issue
       slots, so eight lookups and one insert take ten cycles and the mixed
       rate is at most 800 per 1,000 cycles.
     - high
     - Separate lookup and insert buses, one valid per partition; insert
       slots are reserved in their own partition only.
     - ``test=workload`` (``mixed_lookups_per_kcycle``)
   * - R5
     - A retiming stage on the far partition alone reorders responses or
       merges a stash result with the wrong lookup.
     - medium
     - One fixed round trip for every partition and the stash path; any
       added stage goes on all of them.
     - ``test=distinct`` (``lookup_latency_cycles`` from every partition);
       order assertion at the response queue
   * - R6
     - A stash spill and a cold victim of another partition post records in
       one cycle against one write port, and a stash refill competes with
       lookup reads, so an insert stalls halfway.
     - medium
     - A staging record per partition in front of the queue, counted in the
       reservation; stash transactions use cycles free of lookup reads.
     - ``test=backpressure`` (records from all partitions at once,
       ``evict_ready`` low until the queue is full)
   * - R7
     - After a seed write both toggles rest at 1. A ring reset alone clears
       the ring's toggle, the core sees a new request and repeats the write,
       which flushes the cache.
     - high
     - Each reset is synchronized into the other domain, the handshake is
       held in reset while either domain is, and a core reset answers a
       pending access with an error.
     - ``test=resets`` (each reset alone in every cycle of a ring transfer)
   * - R8
     - A reset asserted between clock edges leaves a ready high until the
       next edge, and a word is taken and lost.
     - high
     - Resets are synchronized on assertion and release and distributed as
       timed registers; every port ready and valid is forced low by them;
       each reset has a stated minimum length of 40 ns.
     - ``test=resets``; assertion that no port transfers in reset
   * - R9
     - After a seed write, stash entries keep old signatures and an insert
       in flight writes its old set after the clear has passed it.
     - medium
     - A seed write closes the ports, drains lookups and inserts, then
       clears the partitions and the stash.
     - ``test=seed_write``
   * - R10
     - Chains stitched by placement mix ring and core flops, and clock gates
       held open by ``test_mode`` hide gated registers from the flow's
       timer, so shift hold is never repaired.
     - medium
     - Chains stay in one clock domain; ``shift`` has no crossing
       exceptions; the flow repairs with the test pins left free.
     - scan shift simulation of every chain and sign-off timing in
       ``shift`` (not run yet); chain check in the floorplan script
   * - R11
     - With each rail's bumps 100 um apart the top alone drops 2.4 to 5%
       against its 2% share.
     - medium
     - Bumps on a 50 um grid per rail with pad-wide sources; the 3% limit
       is split 0.5% to the partition and 2.5% to the top.
     - drop analysis on the floorplan grid, then sign-off ``ir`` at both
       levels (not run yet)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Four flows in a full stash, one per partition, are looked up back to
       back. Every cycle reads the stash, so a spilling insert that owns the
       stash never gets a free cycle and ``ins_ready`` stays low for as long
       as the traffic lasts.
     - high
     - A stash transaction that has waited 8 cycles makes the dispatcher
       hold every lookup for one cycle, which frees the stash memory. An
       insert then ends in bounded time.
     - ``test=races`` (the insert must finish within 200 cycles)
   * - S2
     - The core's acknowledge toggle is 1 and a ring read waits for it. A
       core reset clears the toggle within 4 ns, the toggle crosses two
       ring flops and is acted on at the third ring edge, one edge before
       the core reset reaches the ring side. The read completes with
       cleared data instead of an error.
     - high
     - Each toggle crosses through four flops, as many as the reset path
       into that domain (three synchronizer flops and the distribution
       register), so the reset always acts first.
     - ``test=resets`` (reset in each cycle of a ring transfer)
   * - S3
     - After a march the eviction queue pointers still show old records and
       the stash flags point at overwritten entries, so the host receives
       march patterns as evicted flows. Ports were also open during the
       march.
     - medium
     - With ``mbist_mode`` high the lookup, insert and eviction handshakes
       are closed. When it falls, the partitions, stash and eviction queue
       are cleared as after reset, keeping the fail bits.
     - ``test=mbist``

Release 1.1 review
------------------

The level registers and the ECO plan were reviewed before the RTL patch by a
reviewer who had no part in them, with the requirements, the new rows of the
interface note and the plan. The reviewer worked cases at the limits, at
errors and at mode changes and stopped at five serious faults. Rows E6 to E8
are minor.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - ``rst_n`` is low for 40 ns in mid-traffic and a read of 0x0D ends on
       the ring one to four ``ring_clk`` edges after it rises. The ring node
       has not yet seen the core reset end and answers with the error bit,
       while the note said that the first read after the reset returns the
       level.
     - serious
     - The note says that the ring node sees a core reset end four
       ``ring_clk`` edges after ``rst_n`` rises, answers with the error bit
       until then, and returns 0 from the first read after that.
     - the ECO bench's directed level run (a read as the first access after
       each reset)
   * - E2
     - The 21 new flops are spliced into a 530-flop chain, which ends in a
       buffer because its length is even. With 551 inverting stages and the
       old buffer the chain returns the complement of what it is fed.
     - serious
     - A segment of odd length ends in an inverter, so every chain keeps an
       even count of inversions.
     - ``make scan-eco``, the scan shift simulation of the patched top
       through every chain
   * - E3
     - Two syntheses of the flat top map shared logic differently once the
       patch adds loads to it, so a register of unchanged function gets a
       cone of another structure. A structural comparison calls it changed
       and the transplant grows without bound.
     - serious
     - Registers are classified by function: cones of differing structure go
       to an SMT solver with leaves of one name as one variable. The first
       run proved 3,865 of 3,873 such cones equal and found the 8 expected
       changed registers.
     - ``build/eco/cones/cones.rpt`` in every ECO run, and the sign-off's
       equivalence of the patched layout with the new synthesis
   * - E4
     - The router also moves wires of untouched nets, so release 1.0's
       parasitics no longer hold for them, the rerouted-net goal is exceeded,
       new long nets can break the antenna rule, and buffers added by repair
       after routing are left unrouted.
     - serious
     - Timing is judged with every net extracted as sign-off extracts it.
       Rerouted nets are measured by the sign-off and bounded by a goal.
       Antennas are checked and repaired after routing. Repair legalizes and
       routes its own cells in the same round.
     - the sign-off's ``frozen``, ``goals``, ``slack`` and ``antenna``
       checks of the patched top
   * - E5
     - The filled final top has a filler on every free site, so new cells
       cannot be legalized with every release cell locked. Removing the fill
       changes instances that the frozen placement check compares.
     - serious
     - The fill is removed before legalization and placed again after. The
       sign-off's frozen check found no fill change, so no fill is listed as
       an exception.
     - the sign-off's ``frozen`` check
   * - E6
     - The sweep removes the release's hold buffers on the old cones of
       ``response_data[6:0]`` and ``response_error``, and the new cones come
       without them. The chain successor's scan input also gets a new path.
     - minor
     - The patch's endpoints include the changed registers' data inputs and
       the successors' scan inputs, and hold is repaired at both corners
       wherever one misses its margin.
     - ``build/eco/repair_SS/endpoints.rpt``, ``build/eco/repair_FF/endpoints.rpt``;
       ``make flat`` on the patched top in every mode
   * - E7
     - The note's read latency counted two edges back from the edge that
       takes the read, which is one edge before the edge that captures the
       response, so a change one cycle before the access was said to be
       unseen although it is seen.
     - minor
     - The latency counts from the edge that captures the response data.
     - the ECO bench's directed level run
   * - E8
     - New flops placed at the same spot all hang on one leaf buffer, which
       nothing may then resize, so the leaf can break its slew limit.
     - minor
     - Each flop takes the nearest leaf that drives fewer loads than the
       largest leaf of the release.
     - ``make clock-tree`` on the patched top (slew at every clock pin, both
       corners)
