Release 1.4 bench: clear-on-read counters
=========================================

Release 1.4 makes ``LOOKUP_COUNT``, ``HIT_COUNT``, ``INSERT_COUNT`` and
``EVICT_COUNT`` (0x08 to 0x0B) clear-on-read and saturating. A read returns
the count and restarts it at the same core edge, an event at that edge counts
in the next interval, and a count holds at 0xFFFF. The reference model, the
testbench and the run list change by patches in ``eco/counters/``, applied
after release 1.1's patches and the change's RTL patch.

The model
---------

The ports show neither the core edge that takes a read nor the edge at which
an event reaches its counter. The model therefore keeps, for each counter,
the range of events that the reads so far can have taken:

- A read moves the range by exactly the value read. A read of 0xFFFF only
  bounds it from below.
- The events counted by the edge that takes the read lie between those seen
  at the ports 8 edges before the read's header entered the node and those
  seen before its answer left. A hit counts no later than its response is
  taken, and a record after its insert and no later than it leaves.
- A core reset makes the range exact at the events seen so far. A read that
  a ring reset dropped widens it, since it was done once or not at all.

The interface note gives no delay from a port transfer to the counter, so the
bench allows up to 8 edges. With the core quiet for longer than that, the
range is one value again, and every read that ``reg_access`` makes of a
counter is judged against it, in every run.

The new checks
--------------

Sign-off takes at most twelve runs, so the counter tests follow the ring test
in the run ``+test=ring +counters``.

.. list-table::
   :header-rows: 1

   * - Step
     - What it checks
   * - reset values
     - all four read 0 after the start-up resets, twice
   * - reads that must not clear
     - with all four counters non-zero: every other mapped register read
       twice gives the same value; reads and writes of 17 unmapped addresses
       that share a counter's low bits (0x0018, 0x0108, 0x800B and others)
       fail; writes of 0x0000 and 0xFFFF to each of the 11 read-only
       registers fail and change none of them; packets with a counter's
       address for other nodes, and answered packets for this node, pass
       unchanged. The counters, read in reverse order, then hold their counts
   * - lookup stream
     - one lookup per edge in turn over the partitions, all hits, while
       ``LOOKUP_COUNT`` and ``HIT_COUNT`` are read 24 times each, back to
       back. Every read's window has a lookup and a hit at every edge, so
       the edge that takes it and the next edge carry an event. The reads and
       a last read with the core quiet add up to the events
   * - insert stream
     - inserts as fast as the port takes them into full sets whose ways the
       hand (interval 1) keeps cold, so each writes a record, while
       ``INSERT_COUNT`` and ``EVICT_COUNT`` are read 24 times each. The reads
       add up to the 1,320 inserts and 1,320 records
   * - core reset in a read
     - a core reset in each ring cycle of a counter read, from two cycles
       before the header to 13 after: an overlapped read fails, an earlier
       one returns the count before the reset, and after the reset every
       counter reads 0 and then counts from there
   * - ring reset in a read
     - a ring reset in each ring cycle of a counter read with the core quiet,
       the first access after it a read of the next counter; events follow,
       and the counter must read either the old count plus them (read not
       done) or them alone (done). Both outcomes must occur
   * - both resets, core reset alone
     - a counter read as the first access after each: 0, or for the core
       reset alone an error until the node has seen the reset end
   * - core reset in mid-traffic
     - a reader reads the four counters in turn under traffic across a core
       reset; errors are allowed only near the reset, and every read answered
       is judged
   * - saturation
     - lookups of the stream above and inserts with records, with no read of
       the counter, until each is 1,000 events past 0xFFFF. ``LOOKUP_COUNT``
       and ``HIT_COUNT`` are read under traffic there, and must read 0xFFFF,
       then pass 0xFFFF again. With the core quiet all four read 0xFFFF, then
       0

The flood takes 249,764 cycles (133,291 lookups and hits, 66,565 inserts
and records). The inserts set its length, at about one every four edges. The bench cannot load a count, since it
does not reach inside the design. The scoreboard cannot follow that many
unresolved inserts, so the flood checks only the ports and the counts, and it
comes last in the run.

Release 1.1's checks that read the counters now expect the new behaviour:

- In ``test=workload`` the reader's 112 reads of ``LOOKUP_COUNT`` under
  traffic are judged, and a last read of each counter with the core quiet
  must complete the sums (10,783 lookups).
- In ``test=ring`` the two counter checks expect the events since the last
  read. After a failed write a counter reads 0, since the read before it
  cleared it.
- In ``test=resets`` the counter check at the end reads the events since the
  last core reset, as before.

Sign-off
--------

``make meco-sources release-1.4-designs``, then
``signoff run signoff/pfc_top_meco.toml --only lock,design,bench -j 4`` with
``--out`` in the build folder:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock
     - PASS, 3 of 3
   * - design
     - PASS, 14 of 14
   * - bench
     - PASS, 16 of 16, 12 runs, 10.9 s of RTL simulation (4.9 s in
       ``test=ring,counters``, 359,617 cycles)
   * - bench figures
     - ``mixed_lookups_per_kcycle`` 944, ``distinct_lookups_per_kcycle``
       1000, ``lookup_latency_cycles`` 10, ``mbist_cycles`` 5,254, as before.
       ``bench_cycles`` 48,246 (47,819 before), from the workload's last
       counter reads

Mutants and coverage ran after that, at ``-j 4`` with ``--out`` of their own:
``--only mutants,coverage`` on the default draw.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Bar
   * - coverage
     - PASS, lines 100% (953 of 953), branches 99.5% (438 of 440)
     - 90%
   * - mutants, all
     - PASS, 29 of 30 caught, 1 proved equivalent, 1 set aside
     - 85%
   * - mutants, control
     - PASS, 18 of 20 caught, 1 proved equivalent
     - 70%

The two branches left are those of release 1.1, in the flush control and the
insert engine. The change's two branches (the clear and the hold) are
covered, and it needed no exclusion. The survivors are release 1.1's three
(4, 96 and 102), which the record "Release 1.1 bench: the level registers"
explains. Two mutants fell in the changed logic, and both were caught:

- Mutant 10 inverts bit 8 of a constant in the hold of ``EVICT_COUNT``.
  ``test=ring`` fails at its first read of the counter after reset
  (``EVICT_COUNT reads 256 ..., expected 0``).
- Mutant 30 holds the all-ones compare of ``INSERT_COUNT`` at 1, so the count
  never moves. ``test=workload`` fails at its last counter read
  (``INSERT_COUNT reads 0 ..., expected 5402``).

A second draw, ``signoff run signoff/pfc_top_meco.toml -j 4 --only mutants
--seed 2`` at commit ``a3424c0`` (after the test processes below), passed
with 27 of 30 caught over all modules (1 set aside) and 19 of 20 in control
logic (1 proved equivalent, 1 set aside), as a run of the same draw on the
earlier bench had. Survivors 6, 15 and 19 are the BIST survivors of release
1.1's second draw, which the record "Release 1.1 bench: the level registers"
explains. Survivor 100 lies outside the change: it holds ``~clearing`` at 1
in the clock hand's write enable in ``u_part2``
(``write = pending & port_free``). No test was added for it, because by our
reading of the RTL no test at the ports can tell it from the design:

- The hand's ``pending`` is cleared at every edge while ``clearing`` is
  high, so the mutant can write only in the first cycle of a clear, and only
  after a flush, since a core reset clears ``pending`` as well.
- In that cycle the clear writes reference row 0 with mask and data of its
  own, and the mutant changes only the write enable, which the clear already
  holds at 1. The reference memory sees the same write.
- Its other effect is on the victim choice's merge bits, which only an
  insert between its read and its choice uses, and which the next insert's
  read loads afresh. The flush control starts a flush only once the lookup
  path, the insert ingress, the insert engine and the merge are idle
  (``drained``), with the ports closed, so no insert is in flight then.

That is reasoning, not a proof: no equivalence run or formal proof was made
for this mutant, and it stays listed as a survivor.

With the RTL patch alone and release 1.1's bench, ``test=ring`` failed, as it
must::

   BENCH FAIL sweep lookup count: register 0x0008 reads 0088, expected 0413

Bad inputs
----------

Each patch below was applied to a copy of ``build/meco/src`` after the
change's patches, and the bench was built with the sign-off's simulator
options, with C++ at ``-O0``. Each failing line is the first of its run.

.. list-table::
   :header-rows: 1

   * - Patch in ``tests/cases``
     - Change in ``pfc_regs``
     - ``test=ring +counters``
     - Other runs
   * - ``broken_count_read_drops_event.patch``
     - an event at the edge of a read is lost
     - ``after the lookup stream: LOOKUP_COUNT reads 188 ..., expected 212``
     - workload fails, 7,971 for 7,977
   * - ``broken_count_read_doubles_event.patch``
     - a read also returns the event at its edge
     - ``after the lookup stream: LOOKUP_COUNT reads 189 ..., expected 165``
     - workload fails, 7,972 for 7,966
   * - ``broken_count_read_drops_next.patch``
     - the lookup and hit events at the edge after a read are lost
     - ``lookup stream: HIT_COUNT reads 219 ..., expected 221 to 333``
     - workload fails
   * - ``broken_count_read_drops_insert.patch``
     - as the first, for ``INSERT_COUNT`` and ``EVICT_COUNT`` only
     - ``insert stream: INSERT_COUNT reads 53 ..., expected 54 to 81``
     - workload passes
   * - ``broken_count_write_clears.patch``
     - a write clears a counter
     - ``after reads and writes that must not clear: EVICT_COUNT reads 0 ..., expected 12``
     - workload and resets pass
   * - ``broken_count_alias.patch``
     - a read clears ``LOOKUP_COUNT`` whenever address bits 3:0 are 8
     - ``after reads and writes that must not clear: LOOKUP_COUNT reads 0 ..., expected 16``
     - workload and resets pass
   * - ``broken_count_core_reset.patch``
     - the core reset leaves the counters (zero at start)
     - ``after a core reset in a counter read: LOOKUP_COUNT reads 12 ..., expected 0``
     - resets fails, 7,936 for 1,414
   * - ``broken_count_saturate_wraps.patch``
     - a count wraps to 0
     - ``past 0xFFFF, under traffic: LOOKUP_COUNT reads 1041 ..., expected 65535``
     - workload passes
   * - ``broken_count_saturate_sticks.patch``
     - a read does not clear a count at 0xFFFF
     - ``after the saturated reads: LOOKUP_COUNT reads 65535 ..., expected 0``
     - workload and resets pass

The runs were made by hand, as follows for each case::

   cp -r build/meco/src CASE_SRC
   patch -p1 -d CASE_SRC < tests/cases/broken_count_alias.patch
   verilator ... (the command of the sign-off's bench build, on CASE_SRC)
   make -C OBJ -f Vbench.mk OPT_FAST=-O0 OPT_GLOBAL=-O0
   OBJ/bench +verilator+seed+1 +test=ring +counters +period_ns=0.941

Test processes
--------------

After the release run at ``fc15bf3``, the testbench patch of the change was
restructured at commit ``8a415db`` so that the bench compiles in minutes.
The tests and their checks are as above.

Before, the main process called every test, and the simulator took every
task into its caller, so that the whole process became one C++ function of
185,170 lines in a file of 12.9 MB. The compiler took about 20 minutes over
it on one core: ``make bench-only-pfc_top_meco`` on the build of the
release 1.4 products took 21 min 43 s, 1,294 s of it in the ``bench`` check,
while other builds of the bench ran beside it.

Now each of the twelve tests runs in an initial process of its own, which the
main process starts by the test's number and waits for, and the counter tests
run in another, which the ring test's process starts when ``+counters`` is
given. The simulator splits each such process into functions of its own:
the largest has 12,708 lines and the largest file 1.4 MB. The
``fork...join`` of ``both_reset_pins`` now forks with ``join_none`` and
waits until a count of the pins still held reaches 0: in the first trial
the simulator put a join's counter into another function than its fork,
and the C++ did not compile. The start-up had the same fork on both pins;
at ``8a415db`` it carried a copy of that count, and after release 1.4's
release run it calls ``both_reset_pins(0.0)`` instead, which drives the
same pins the same way. With that change ``make bench-pfc_top_meco`` took
4 min 6 s, its twelve runs printed the same lines as at ``8a415db`` (apart
from line numbers and times), every mutant's verdict and both coverage
figures were the same; the bad inputs above were not run again for it.

Runs, by hand and then by the sign-off command:

- The sign-off's simulator command on the patched sources, with the C++
  built at ``-O1`` and ``-j 4``: 1 min 24 s. The twelve runs of the sign-off's
  list printed the same lines as in the change's sign-off on the earlier
  testbench, apart from the line number of ``$finish`` and the wall time.
- ``make bench-pfc_top_meco`` (lock, design, bench, mutants, coverage):
  4 min 35 s. ``bench`` 16 of 16 in 143 s with the same figures,
  ``coverage`` lines 100% (953 of 953) and branches 99.5% (438 of 440),
  ``mutants`` 29 of 30 and 18 of 20 with every mutant's verdict as in the
  change's sign-off on the earlier testbench. CI now runs this step (312 s in CI at ``a3424c0``, see the README).
- The nine bad inputs above, built the same way (``-O1``, not ``-O0``) and
  run with ``+test=ring +counters``, ``+test=workload`` and ``+test=resets
  +seed=1 +reseed=2``: each fails ``+test=ring +counters`` with the same
  first line as in the table, and the other two runs fail or pass as the
  table's last column says.
- Release 1.4's release run at ``a3424c0`` signed the change off with this
  testbench: ``bench`` 16 of 16 on the patched RTL and ``gatesim`` 24 of 24
  on the change's final netlist (record "Release 1.4").

Not checked
-----------

- ``INSERT_COUNT`` and ``EVICT_COUNT`` are not seen with an event at both
  the edge that takes a read and the next one. The port takes an insert at
  most every other edge, and records are written inside the core, so their
  reads only fall at random phases of a dense stream.
- A ring reset that repeats a read after it ends would read as done once,
  since no events happen between the reset and the repeat.
- The 8-edge allowance from a port transfer to its counter is the bench's
  own. When these runs were made, the interface note still described the
  counters as modulo 2\ :sup:`16` and gave no rule for a read that a ring
  reset drops; it now does (section "Statistics counters"), and the bench's
  rule, done once or not at all, agrees with it.
- Counters across a march are not read, since the interface note does not
  say whether the clear after ``mbist_mode`` falls clears them.
- Gate-level runs were not made by hand. The sign-off's ``gatesim`` check
  runs the same list on the change's final netlist (runs record "Release 1.4
  base and counter change").
