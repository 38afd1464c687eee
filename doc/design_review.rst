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

Release 1.2 review
------------------

The plan of the 1.125 GHz grade was reviewed before its layout work by a
reviewer who had no part in it, with the requirements, the grade's limits,
its constraints, settings and sign-off configurations, the sections on the
grade in the specification, the floorplan note and the timing constraints
note, and the record of its trial. The reviewer built both levels of the
grade afresh at commit ``e3ad16f`` (``make route-pfc_part views-pfc_part
gds-pfc_part route-pfc_top gds-pfc_top eco``, then ``make GRADE=fast
route-pfc_part views-pfc_part gds-pfc_part route-pfc_top gds-pfc_top``), ran
``make GRADE=fast flat budgets``, and timed the routed and extracted layout
with the grade's sign-off mode SDCs in sessions of one corner each, built on
the flat checks' loader. Release 1.0's and 1.1's final DEFs came out with
their md5 sums. A second build of the grade's top gave the same DEF (md5
``f17cc19a0ecec36e``), so the figures below repeat. The reviewer stopped at
five serious faults. Rows G6 to G9 are minor.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The trial's top figures do not come out of the commit that records
       them. Built from empty at ``e3ad16f`` with the record's command, the
       routed top reads -6.6 ps setup at SS in the flow, and ``make
       GRADE=fast flat`` fails in ``func`` and ``mbist`` at SS by -15.6 ps
       (``ins_key[73]`` to ``u_insert_ingress.head_key[73]``, 486 ps budget)
       and -14.1 ps (``ins_key[85]``). The record gives +15.0 and +16.2 ps
       and says that flat timing passes. The insert inputs are missing from
       its class table and from its planned fixes. The head registers stand
       130 to 175 um up the first channel from the ``ins_*`` pins, and the
       failing path carries an ``HB1xp67`` of 152 ps. The partition and the
       port budgets repeat exactly (28.0, 56.9 and 5.4 ps).
     - serious
     - The class report is in the repository (``make GRADE=fast
       path-classes``), with the insert inputs as a class of their own. The
       trial record was rewritten from empty builds at ``e3ad16f``,
       ``1ac0b87`` and ``bc49b7e``, each with its DEF md5s. ``e3ad16f``
       repeats this case exactly (top DEF ``f17cc19a0ecec36e``, flat
       -15.6 ps). The insert capture registers were placed at the pins
       (``62f5952``).
     - ``make GRADE=fast flat path-classes`` from empty at ``bc49b7e``:
       insert inputs +8.9 ps, flat +3.2 ps at SS. Sign-off ``--only
       timing`` of ``pfc_top_fast`` at ``62f5952`` passed.
   * - G2
     - The ready inputs are slow because of hold delay, not fanout or
       distance. ``lkp_rsp_ready`` has +3.4 ps at SS (397 ps budget), worse
       than the record's worst port path. Its 655 endpoints (the response
       queue's output register and all 15 storage places, enabled through
       the queue's free and push terms) already stand 35 to 92 um from the
       pin, but the worst path holds 127.6 ps of hold buffers
       (``HB2xp67``, ``HB1xp67`` twice). At FF the shortest path from the
       pin, with no hold buffer at all, meets hold by +53.3 ps.
       ``evict_ready`` has 522 endpoints and +10.3 ps at SS, not +18.8 ps.
       A buffer tree per ready and moving the registers do not give back
       the 127.6 ps.
     - serious
     - The plan gives the ready paths' hold delay to the flow's port view,
       which now times the ports from sign-off's reference from the tree on
       (runs record "Port paths in the flow and in sign-off"). The ready
       paths stay thin, so the fault stays open: at ``bc49b7e`` the worst
       holds 31.4 ps of hold buffer with +3.2 ps setup, and the port view's
       record reads +0.8 ps in sign-off at ``f3637d6`` (``evict_ready``).
     - open: the class ``top, ready inputs`` of ``make GRADE=fast
       path-classes``, and the port view's record of the ten worst port
       paths
   * - G3
     - The test-pin budgets break the sign-off configurations. The grade's
       partition configuration includes the release's common file, which
       asks for an input delay of at least 600 ps on ``scan_*``,
       ``test_mode`` and ``mbist_mode``. The top's asks for 250 ps on its
       test pins. With the partition's static test pins at 500 ps,
       ``signoff run signoff/pfc_part_fast.toml --only sdc`` fails
       ``input_delay/shift: mbist_mode: [0.02, 0.5] ns ... (max at least
       0.6)``. The top's 150 ps is below its 250 ps in the same way, which
       was read from its configuration and not run. The paths that the
       change is for are timed by no sign-off mode, and ``make budgets``
       reads ``func``, where these pins are held, so the new top share of
       405 ps is never checked. The nearest measured analogue,
       ``scan_in[*]`` of ``u_part2``, has 28.0 ps of margin, not the 95 ps
       planned.
     - serious
     - The budget change was dropped. The test pins keep 600 ps into the
       partition and 250 ps at the top. The flow's own ``mbist_mode``
       paths (-56.5 ps in the partition's flow SDC) are timed by no sign-off
       mode and stay a watched flow figure. The static pins' arrival is not
       checked in a mode that leaves them free.
     - ``signoff run signoff/pfc_part_fast.toml --only sdc`` (29 of 29) and
       ``signoff/pfc_top_fast.toml --only sdc`` (30 of 30) at ``bc49b7e``
   * - G4
     - The ring-to-core crossing is hold delay, not wire. ``data[2]`` to
       ``access_data[2]`` takes 850.3 ps at SS against the 888 ps bound
       (+17.2 ps), and 720 ps of it are hold buffers (four ``HB4xp67`` and
       others). They are there for the same-edge hold check of the flow
       and of ``shift``, because the ring's tree reaches the toggle at
       44 ps at FF and the core's reaches the first stage at 235.7 ps. At
       FF the shortest such path meets hold by +79.8 ps. A delay cell is
       about three times slower at SS than at FF (an ``HB4xp67`` takes
       36.5 and 114 ps), so every picosecond that the core's tree grows at
       FF costs about three of the bound at SS. The grade's tree is already
       longer (top mean 448.6 ps at SS against 381.4 ps at release 1.0).
       ``ring_rst_n`` into the core's synchronizer takes 845.8 ps
       (+40.5 ps). Placing the field registers beside the ring node, as
       planned, removes wire and the repair puts the delay back.
     - serious
     - The timing constraints note states the bound's composition (at
       ``bc49b7e`` 638.6 of 808.4 ps are hold buffers, +58.0 ps) and keeps
       the ring clock's insertion as a watched risk: below 20 ps of
       crossing setup the ring clock gets an insertion close to the core's.
       Not changed in the layout.
     - class ``top, ring crossings`` of ``make GRADE=fast path-classes`` at
       ``bc49b7e`` (+58.0 ps setup, +11.3 ps hold in ``shift``)
   * - G5
     - The top's share of the partition inputs is derived wrongly. The
       note keeps 330 ps and a spare of 270 ps. Measured at SS, the
       farthest instance's inputs reach ``u_part3`` at 574.7 ps after its
       register mean (``cfg_sweep_interval[*]``, margin 44.4 ps) and
       561.1 ps (``op_lkp_key[*]``, margin 56.9 ps). The top's registers
       are clocked at 448.6 ps (late) against 405.8 to 407.9 ps in the
       partitions, so the top launches about 41 ps after the partitions'
       mean, and the 5% derate on some 430 ps of tree costs about 40 ps
       more. The estimate leaves out both, so the true spare is 44 to
       57 ps and nothing can be moved to the partition from it.
     - serious
     - The timing constraints note measures the top's share with the
       skew between the levels and the late derate, and gives the spare as
       measured (28.0 ps at ``e3ad16f``, 27.4 and 37.5 ps at ``bc49b7e``).
       Nothing moves to the partition.
     - ``make GRADE=fast budgets`` at ``e3ad16f`` and ``bc49b7e``
   * - G6
     - Power and drop are scaled as if every source followed the clock.
       The requirements' per-macro figures (16.8 mW a partition, 7.0 mW in
       the top's own memories) are added to the simulated power as fixed
       values, and leakage does not scale either. Scaled correctly the
       partition reads about 38.5 mW, not 39.5 mW, and the top about
       191 mW, not 195.5 mW. The figures in the plan are upper bounds, and
       its reason is wrong.
     - minor
     - The floorplan note scales the switched part alone and gives upper
       bounds (38.5 and 191 mW). The partition's sign-off read 38.55 mW and
       0.56% drop, over its share, so its straps were packed (``b1e47f2``).
       The top's sign-off read 191.5 mW, 0.5 mW over the bound, and 1.28%
       drop.
     - the partition's sign-off ``power`` and ``ir`` at ``b1e47f2`` (38.6
       mW, 0.32%); the top's in the release run of release 1.2 at
       ``8db9416`` (191.5 mW, 1.28%)
   * - G7
     - The partition share of ``scan_out`` is given as 67 ps (one scan
       flop), which is the input's. An output needs the register and pin
       buffer, 112 ps, so its spare is 148 ps, not 193 ps.
     - minor
     - Split into ``scan_in`` (67 ps, spare 193 ps) and ``scan_out``
       (112 ps, spare 148 ps).
     - ``make GRADE=fast budgets`` at ``bc49b7e``
   * - G8
     - The plan says each ready enables "over a hundred" registers. The
       measured fanouts are 522 (``evict_ready``) and 655
       (``lkp_rsp_ready``) endpoints.
     - minor
     - The notes give 522 and 655 endpoints.
     - a session on the ``bc49b7e`` build, counted as endpoints of timed
       paths from each pin (not in the repository)
   * - G9
     - The trial's remaining margins are thin where the plan does not
       look: flat ``shift`` hold at FF is +9.9 ps, and the ring-node chain
       (65 flops) shifts on a tree some 190 ps shorter than the core's.
       The longest chains, 535 flops at the top and 347 in the partition,
       match the plan, and shift setup has over 5.3 ns.
     - minor
     - The specification lists flat shift hold at FF among the watched
       classes, and the class report prints it.
     - class ``scan shift, flat`` of ``make GRADE=fast path-classes`` at
       ``bc49b7e`` (+9.6 ps). The scan shift simulation was not run.

Release 1.3 review
------------------

The plan of the rectangular derivative was reviewed before its closure by a
reviewer who had no part in it. The reviewer read the requirements, the
derivative's limits and sign-off configuration (with the common and bump
files), the sections "The rectangular derivative" of the specification, the
floorplan note and the timing constraints note, the derivative's settings,
plan, ring delay step, flow SDC and the Makefile's ``GRADE=rect`` rules, and
for background the release 1.2 review (G2, G4), the floorplan note on the L
and the runs record "Port paths in the flow and in sign-off". All figures
come from the first routed trial at commit ``7411b62`` (top DEF md5
``b822daba9b0265c6``, partition DEF ``3410553371ba8deb``) and its own check
outputs in ``build/rect``. Nothing was rebuilt. ``make -n -o
build/rect/pfc_top/finish/pfc_top.odb GRADE=rect flat`` showed that the flat
check rebuilds nothing, and the trial was then timed in sessions of one
mode and corner each, built on the flat checks' loader with the sign-off
mode SDCs (``func``, ``mbist``, ``shift`` at SS and FF). A second kind of
session was set up as the finish stage with the derivative's flow SDC, and
a third reran the global-route stage's repair from the trial's clock tree
database without saving it. The drop estimate ``flow/pfc_top/drop.tcl`` was
run from a copy outside the repository on the trial's placed database, with
its bump reach as written and with the whole die. ``signoff run
signoff/pfc_top_rect.toml --only ir -j 4`` ran into a folder of its own
(1,333 s). The scan shift simulation was not run again (the trial's log
gives all 26 chains at their expected length), sign-off timing was not run,
and the proposed repair setting was tried at global route only, not taken
through detailed routing. All seven cases of the review were worked
through. R1 and R2 are serious, R3 and R4 are minor.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The trial's thinnest margins are hold padding that no check needs,
       not distance or tree skew. The design's worst setup path
       (``make GRADE=rect flat``, ``func`` SS, +16.1 ps) runs from
       ``u_evict_queue.u_output.out_data[42]`` to ``evict_key[42]``, and
       240.1 ps of it are three delay cells (``HB1xp67`` 41.6,
       ``HB4xp67`` 104.4 and ``HB2xp67`` 94.1 ps). Its hold is +120.5 ps at
       FF and would stay +32.6 ps without them. The 44.5 ps margin that the
       floorplan note gives ``u_part3``'s lookup bus comes from
       ``u_dispatch.op_lkp_key[89]`` at x = 57.8 um, where six buffers
       (``hold16213`` to ``hold16218``, 184.2 ps at SS) sit on the trunk
       that feeds all four instances. Hold through them is +143.0 ps at FF
       at the nearest instance, and at least +72.1 ps would remain in every
       mode without them. The top holds 3,719 repair cells (2,793 delay
       cells and 926 buffers) among its 29,261 standard cells, against a
       ceiling of 32,000. Of these, 3,120 stand in series chains that could each go
       whole with every sign-off mode keeping +10 ps of hold at SS and FF.
       The global-route repair put in 2,298 of them for 190 ends under the
       10 ps margin (worst -0.08 ps), and the routed repair 783 buffers for
       one end at +8.97 ps. Rerun from the trial's tree database, that
       global-route repair took ``evict_key[42]`` from +52.2 to +128.6 ps of
       hold at FF and ``u_insert_engine.context_key[0][32]`` from +55.4 to
       +124.4 ps, though neither was among the failing ends. The repair by
       default keeps slack in hand at ends that already meet its margin.
       Restricted to the failing ends, the same repair added 107 cells and
       reached the same worst hold (+10.04 ps). The constraints note's claim
       that the derivative's settings make the flow follow sign-off where
       release 1.1 padded hold, and the floorplan note's claim that the
       farthest instances set the budgets' margins, do not hold on the
       trial.
     - serious
     - Every hold repair of the derivative (tree, global route and routed
       repair) pads only the ends that miss the margin, through a setting of
       the derivative and the repair's own option in the flow's hooks
       (``071557c``). The top was rebuilt and the budget table, the class
       report and the cell count derived again (floorplan note, section
       "The rectangular derivative"). The class report does not yet give
       the repair cells on each class's worst path; ``make composition``
       gives them for the crossings, reset pins and ready inputs.
     - closure build (runs record "Closure of the rectangular
       derivative"): 589 delay cells in 26,441 cells, ``u_part3``'s lookup
       bus margin 129.0 ps, worst output setup +30.3 ps at SS, flat hold
       +10.1 ps at FF
   * - R2
     - The static drop on VDD is over the top's 2.5% share at the eviction
       queue's memories. ``signoff run signoff/pfc_top_rect.toml --only
       ir`` on the trial reads ``drop/VDD: 2.8 % (at most 2.5), 19.6 mV at
       u_evict_queue.u_mem.u_macro_low (296.158, 210.48)``. VSS passes. The
       die's height of 228.960 um loses the VDD bump row at y = 225 um,
       whose 16 um pad would reach 233 um, so the VDD bumps stop at
       y = 175 um and none lies over the band (y = 183.6 to 226.8 um). The
       eviction memories stand 21.6 to 49.6 um above that row, and
       ``u_macro_low`` lies under a VSS column. In the L a 30 um reach to
       the nearest bump gave sign-off 2.85% at the same memories. The plan gives the bump positions but no
       drop figure. The planning estimate cannot serve the rectangle as it
       stands. Its bump reach drops every bump in the northeast quarter of
       the bounding box (the L's notch), which on the rectangle removes 8 of
       28 VDD and 8 of 28 VSS bumps around the eviction pair and the stash's
       second memory, and it reports 86.2 mV (12.3%). With the reach set to the whole die it reads
       20.2 mV (2.89%) at ``u_evict_queue.u_mem.u_macro_low`` with the
       settings' memory power (7.35 mW a 64x64 memory, the workload figure),
       close to sign-off, and 14.0 mV (2.00%) at a cell at the band's west
       end (50.0, 201.7 um) with the requirements' 1.5 and 2.0 mW.
     - serious
     - The drop estimate takes the notch from the plan (``3f609aa``). The eviction queue stands on the band's lower edge
       above the VDD bump at 275, 175 um, and two VDD straps on M8 at
       y = 187.5 and 212.5 um feed the band (``071557c``). The slot's bump
       map is taken as the L's 50 um grid from the die's corner; it is
       not confirmed with the chip's owner.
     - ``make GRADE=rect drop-pfc_top`` on the closure build (1.91% of
       VDD) and sign-off ``ir`` of ``pfc_top_rect`` in the closure record
   * - R3
     - The band's track count leaves out the memories' blockage, and the
       congestion sits where the stash stands over the mouth of the channel
       between ``u_part1`` and ``u_part2`` and over the west end of
       ``u_part2``'s pin edge (x = 202.2 to 246.2 um). The memories block
       M1 to M4 over 21.6 of the band's 43.2 um, so a cut through
       ``u_stash.u_mem.u_macro_high`` has 450 M4 tracks, not 900. The
       routed trial carries 1,033 nets across x = 210 um in the band
       (M2 321, M4 339, M6 381), against the plan's "at most about 850
       wires". Its two global routes ended with 17 and 21 gcell edges over
       capacity, the tightest areas at 121% (x = 175.6 to 177.8, y = 181.3 to 183.5 um)
       and 123% (x = 201.8 to 204.1, y = 213.2 to 215.5 um), and 3.0% of
       the die above 100%. 874 cells stand above y = 150 um in that channel.
       Detailed routing still ended with no violation.
     - minor
     - The floorplan note derives the cut with the memories' blockage and
       gives the trial's and the closure build's routing figures. The
       stash stays at the top of the band. A build with it on the band's
       lower edge stopped on overflow over the first channel's mouth.
     - global route of the closure build (25 gcell edges over capacity,
       detailed routing clean)
   * - R4
     - The constraints note says that with the ring tree delayed, the
       ring-to-core crossings and the reset pins need no hold delay in scan
       shift. ``rst_n`` into ``u_ctrl.u_core_reset_sync.first_stage`` holds
       four repair cells, 206.6 ps of its 255.4 ps at SS, and needs them,
       because that stage is clocked at 226.2 ps at FF, 38.7 ps after the
       reference register's early arrival (``shift`` FF hold +43.3 ps with
       them, about -38 ps without). The crossings themselves are fine. The
       ring and core registers' mean late arrivals agree within 1.8 ps at
       SS and 1.3 ps at FF, ring to core takes 237.8 ps of the 941 ps bound
       with 31.2 ps of delay cells, core to ring 309.3 ps with 63.2 ps, and
       ``ring_rst_n`` 205.9 ps with 44.4 ps. The gap before the ring delay
       is given as about 175 ps in the floorplan note, 250 ps in
       ``ring_delay.tcl`` and 400 ps in the flow SDC's reset comment, which
       still says that the reset needs hold delay. The trial's
       ``ring_delay.rpt`` reads 179.8 ps, and its two delay cells added
       67.0 and 61.8 ps where the settings assume about 120 ps.
     - minor
     - The floorplan note, the constraints note, the settings and the
       flow SDC state the ring tree's gap (185 ps at SS), the delay steps
       (67, 62, 24 and 24 ps) and the reset pins' delay cells as measured.
     - ``make GRADE=rect composition`` on the closure build


Cases that held
~~~~~~~~~~~~~~~

The other cases gave no fault on the trial. ``u_part0``'s lookup results
reach the merge with +250.4 ps at SS and no repair cell, and the worst
``lkp_rsp_*`` output has +109.1 ps. At the north pins ``evict_ready`` has
+38.2 ps at SS with no repair cell, and ``lkp_rsp_ready`` +57.9 ps. The
insert inputs have +38.8 ps (``ins_valid`` to
``u_insert_ingress.head_key[16]``) and carry 109.1 ps of delay cells that
hold needs, because the head registers are clocked at 225.2 ps at FF, 37.7 ps
after the reference register's early arrival. The shortest paths hold at FF
by +11.1 ps in every mode (a scan input in ``u_dispatch``). The longest scan
chains hold 535 flops, shift setup has +5,155 ps at SS, and the trial's
shift simulation found all 26 chains at their expected length. The ring
crossing is covered in R4.

Release 1.4 review
------------------

The plan of release 1.4, spare cells in the derivative's top and the
counter change made in metal only on them, was reviewed twice before the
base was built. The first review, of the plan as ordered, found M1 to M4.
The second was made by a reviewer who had no part in the work, on the spare
plan (``flow/spares/settings.tcl``), the placement, held routing and splice
scripts, the mapping script, the hand gate patch, both sign-off
configurations and the Makefile's release 1.4 rules, with the trial builds
``build/base_trial`` and ``build/meco_trial`` as evidence. That reviewer
reduced the logic of the 64 counter flops in the trial's final netlist to
Liberty functions and proved it against the patched RTL with Yosys (the
same model proves release 1.3's netlist against the old RTL and fails on a
wrong specification). No sign-off, simulation or layout session was run for
the second review. S1 to S5 are serious; the minor findings follow the
table.

.. list-table::
   :header-rows: 1
   :widths: 5 35 30 30

   * - Id
     - Failing case
     - Fix
     - Covered by
   * - M1
     - Clear-on-write loses the events between a read and the write that
       clears, about 95 core cycles at full rate.
     - Clear-on-read: the read clears at the edge that captures the value.
     - The bench's reads with an event in the capture cycle and the cycle
       after, whose reads sum to the events.
   * - M2
     - Spare flops with their clocks tied off fail the project's clock-tree
       check, which fails on a register clock pin with no arrival.
     - The check counts the design's registers and leaves out, and reports,
       spare flops whose clocks stand on a tie net.
     - The clock-tree check on release 1.3's derivative, with its reports
       unchanged line for line, and on the base (35 spare flops left out).
   * - M3
     - At 2% in a uniform grid with a narrow menu, the spares within reach
       of the register file could not make the change, and under "add no
       cell" the ECO would carry none of it.
     - About 3% spares, twice as dense over the control units, a wider menu
       and a hand mapping before the base was built. The mapping was known
       when the plan was set, and the trials moved the plan: the first
       channel, which holds the counters, got five clusters, and every
       cluster four NOR4 and three NAND4.
     - The spare check's counts and distances on the base, and the spares
       used and left in the ECO.
   * - M4
     - Release 1.1's routing stage lets the router move neighbouring nets
       and clock trunks, so held layers and a bound on rerouted nets taken
       from the patch would both fail.
     - The changed nets are routed in a session of their own in which every
       other net's wiring is held as special wiring, and their wiring is
       spliced into the start's DEF.
     - The ECO's ``frozen`` check with its ``layers`` and its
       ``nets_rerouted`` goal, and the base's ``nets_rerouted`` goal.
   * - S1
     - The gate patch moved ``LOOKUP_COUNT``'s bit 1 in place of the carry
       on ``remap10011``, whose pins the final netlist has the other way
       round from synthesis. One event took 0x0001 to 0x0004.
     - The rewire names pin B. Every rewire was then listed with the net it
       leaves and that net's driver, and each was checked against its role.
     - Sign-off's ``equiv`` check of the ECO's netlist against the patched
       RTL's synthesis, and the bench on the ECO's netlist.
   * - S2
     - The spare stages extracted their parasitics before the constraints
       had set the kit's wire and via resistances, so the SPEF and the
       stage's slack read guessed resistances (1.35 times release 1.3's on
       unchanged nets).
     - The finish reads the constraints first, as the flow's own finish
       does.
     - The base's stage slack against release 1.3's, and the hand-off's
       views against sign-off.
   * - S3
     - Held M1 fails on the V1 vias' own M1 shapes, the held routing redraws
       the whole wiring of every release net that it touches, so all signal
       masks change, and a typed-in bound on rerouted nets can drift from the
       patch.
     - The ECO may change M1 to M7 and V1 to V6; ``[frozen] layers`` holds
       M8, M9, V7 and V8. The stage stops when the patch's net list is
       longer than the bound in the sign-off configuration. The base's goal
       bounds its rerouted nets by its tie nets.
     - The ECO's ``frozen`` check and goals, and the stage's own stop.
   * - S4
     - A ring reset after a counter read has reached the core drops the
       response, and the count of that interval is gone.
     - Documented in the interface note, section "Statistics counters"; the
       gates follow the RTL, which clears at the core.
     - The bench's resets in mid-access.
   * - S5
     - ``dont_touch`` stands only in the database; the DEF, netlist and SDC
       drop it, so a chip team's repair could strip the spares.
     - The hand-off carries the spare list and a ``set_dont_touch`` file,
       and the integration note describes the spares.
     - The hand-off's manifest.

The minor findings: the dense columns first stood on the regular ones and
now stand between them; the dense columns reach 200 um, short of the
insert engine's east end at 223 um; every register lies within 25 um of a
cluster in a straight line, but 21 were over it by Manhattan distance; one
tie cell drives each cluster's inputs, so a used spare reroutes its
cluster's tie net; no spare can stand in for a narrower gate, since the
mapping leaves no input on a tie; the ECO stage has no repair step; and
ECO wires run at default spacing beside clock nets with a wider rule, as
release 1.3's routing does.
