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
