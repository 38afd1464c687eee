Pangani-FC specification
========================

Pangani-FC is the exact-match flow cache of a 400G SmartNIC fast path. It
holds 4,096 flows in four partitions of 256 four-way sets, plus a stash of
``STASH_DEPTH`` entries, and answers one lookup per 941 ps core cycle. The
ports, registers and ordering rules are given in the Pangani-FC interface
note; this document gives the structure that implements them, the timing of
each pipeline, and the floorplan and clocking.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Contents
   * - top
     - ``pfc_top``
     - lookup ingress and hash, insert ingress and hash, dispatcher, response
       merge and queue, stash, eviction queue, insert engine, register ring
       node, register file, MBIST controller, reset synchronizers
   * - partition (four instances ``u_part0`` to ``u_part3``)
     - ``pfc_part``
     - lookup pipeline over four way memories, clock-hand sweep over the
       reference-bit memory, insert and victim select, BIST collar

Memories
~~~~~~~~

Every memory sits behind a wrapper of ours. The wrapper holds the macro and
the BIST collar's muxes on the macro's inputs only; read data goes straight to
a functional register. Each macro has a behavioural model of ours whose pins
equal the macro's LEF.

.. list-table::
   :header-rows: 1

   * - Use
     - Wrapper
     - Macro
     - Words x bits
     - Count
   * - way memory, ``{valid, action[19:0], key[103:0]}`` in bits 124:0
     - ``pfc_mem_way``
     - ``fakeram_256x128``
     - 256 x 128, 1RW
     - 16
   * - reference bits, 32 rows in bits 31:0
     - ``pfc_mem_ref``
     - ``fakeregfile_32x46``
     - 32 x 46, 1R1W, bit mask
     - 4
   * - stash entries, the same 125-bit entry split into two halves
     - ``pfc_mem_stash``
     - ``fakeram7_128x64``
     - 128 x 64, 1RW
     - 2
   * - eviction queue, ``{reason[3:0], action, key}`` split into two halves
     - ``pfc_mem_evq``
     - ``fakeregfile_64x64``
     - 64 x 64, 1R1W, bit mask
     - 2

The models read the address at the rising edge and give the read data after
it (one cycle of latency). A 1R1W model that reads and writes one row at the
same edge returns the old content. A 1RW model that writes gives no read data.

Lookup pipeline
---------------

One register stage per row. ``A`` is the acceptance edge.

.. list-table::
   :header-rows: 1

   * - Stage
     - Edge
     - Place
     - Work
   * - 1
     - A
     - top, west edge
     - ingress register (key, tag)
   * - 2
     - A+1
     - top
     - CRC-32, partition, set and signature registered
   * - 3
     - A+2
     - top
     - dispatch register drives the lookup bus; stash signatures compared
   * - 4
     - A+3
     - partition
     - input register; stash match registered in the top
   * - 5
     - A+4
     - partition
     - way memories take the address; stash memory read issued
   * - 6
     - A+5
     - partition
     - read data in functional registers
   * - 7
     - A+6
     - partition
     - four 104-bit compares with valid, hit vector registered
   * - 8
     - A+7
     - partition
     - way and action select, output register
   * - 9
     - A+8
     - top, spine
     - merge input register
   * - 10
     - A+9
     - top
     - merge with the stash result, response register and queue

The response is taken at ``A+10`` with ``lkp_rsp_ready`` high. The tag, the
partition number and the stash result travel in the top beside the partition
pipeline, in registers of fixed depth. Every partition has the same depth, and
no lookup stalls after dispatch, so results return in issue order and the
merge needs no reordering.

Dispatch
~~~~~~~~

The dispatcher moves a lookup from stage 2 to stage 3 when none of the hold
conditions of the interface note applies. It keeps, for each partition, the
insert in flight (its set and the edge of its read) and a slot reservation:
an insert issued to partition ``p`` with its operation at the partition's
input at edge ``T`` reserves ``T`` and ``T+4`` and holds lookups of its set
at ``T+1`` to ``T+3``. The lookup bus and the insert bus are separate, each
with one valid per partition, so a lookup and an insert of different
partitions leave together. The credit count covers the response queue (16)
and every lookup between stage 3 and stage 10.

Stash
~~~~~

Signatures (12 bits and a valid flag per entry) are registers; entries are in
two ``fakeram7_128x64``, entry ``i`` at word ``i``. Signatures are unique, so
a lookup matches at most one entry. The match is registered at stage 4, the
read issued at stage 5, the key compared at stage 7, and the result held to
stage 10.

The stash has one owner at a time. Its transactions are:

- probe: match the insert's signature; on a match read the entry and compare
  the key; on an equal key write the new action and end the insert;
- spill: match the signature again; on a match read the old entry, post it
  with reason 3 and write the new one; else take the lowest free entry; else
  read the entry at the round-robin pointer, post it with reason 2, write the
  new one and advance the pointer.

A transaction runs to its end before the next starts. Its memory accesses use
cycles in which no lookup reads the stash. After 8 cycles of waiting the
transaction asks the dispatcher to hold every lookup for one cycle, which
frees the stash memory two cycles later, so an insert finishes in bounded time
under any lookup traffic.

Insert engine
~~~~~~~~~~~~~

Inserts are taken in acceptance order. The engine hashes the insert, waits
until its partition has no insert in flight and an eviction-queue place can be
reserved, then runs the probe. If the probe does not end the insert, the
engine issues the insert to its partition and keeps the insert's key, action
and signature in that partition's context. The partition's result ends the
insert (update, fill), posts the victim (evict, reason 1), or starts a spill.
Inserts of other partitions go on meanwhile.

Eviction queue
~~~~~~~~~~~~~~

Records wait in a staging register of one record per partition, then enter
the queue through its single write port, lowest partition first. The queue is
64 records in two ``fakeregfile_64x64`` with read and write pointers; a record
is read into an output register that drives ``evict_*``. An insert starts only
when queued records, staged records and reservations together are below 64.

Partition
---------

The partition's input register takes the lookup bus and the insert bus.
Stage 5 drives the four way memories with one access per cycle: a lookup
read, an insert read, an insert write, a clearing write, or a march command.
The read data lands in four 128-bit registers at stage 6 with nothing in
front of them. Stage 7 compares the four keys with the valid bits. Stage 8
selects the action.

Insert and victim select
~~~~~~~~~~~~~~~~~~~~~~~~

An insert reads the set and its reference row at ``T+1``. At ``T+3`` the
choice is registered: a way with the key (update), else the lowest invalid
way (fill), else the lowest way whose reference bit is 0 (evict), else spill.
The reference bits used are those read, merged with every reference-bit write
taken by the memory at ``T+1``, ``T+2`` and ``T+3``: hit updates of lookups
issued before the insert and sweep clears. The new entry's reference bit is
written at ``T+4``, the way at ``T+5``, and the result leaves after ``T+5``.

Reference bits
~~~~~~~~~~~~~~

The reference memory has one write port. A lookup at edge ``S`` owns the
write port at ``S+4`` and sets its hit way's bit with a one-bit mask. An
insert owns it at ``T+4``. A cycle not owned by either is free for the clock
hand, which clears one whole row. The ownership is fixed by the issue slot, so
two updates never meet on the port.

Clearing
~~~~~~~~

After reset and on ``op_flush`` the partition writes zero to every way of
every set (256 cycles) and to the 32 reference rows, with ``res_busy`` high
from the cycle after the pulse. A flush also returns the clock hand to row 0
with its interval counter cleared, as a reset does.

Result holding
~~~~~~~~~~~~~~

``res_ins_outcome``, ``res_ins_key`` and ``res_ins_action`` are loaded when
the choice is made and hold until the next insert. The key and action are
those of the lowest cold way and mean something only with the outcome evict.
An insert counts as in flight until its result leaves, so the next insert to
the same partition reaches its input register at ``T+6`` at the earliest.

BIST collar
~~~~~~~~~~~

With ``mbist_mode`` high the collar drives each memory's address, data,
enable and mask from the registered march command. The read data comes back
in the functional stage-6 registers, and the collar compares them at stage 7
with the expected word, computed from the command delayed by two cycles. A
difference sets the memory's sticky fail bit.

Memory BIST
-----------

The controller in the top issues one command per cycle on a registered bus
to the four partitions and to the top's four memories. March C- has 10
operations per address over 256 addresses: 2,560 cycles per background, and
5,125 cycles for two backgrounds with the pipeline, against the limit of
20,000.

Clocks and resets
-----------------

Clocks
~~~~~~

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Registers
   * - ``clk``
     - 0.941 ns
     - pin
     - everything but the ring node
   * - ``ring_clk``
     - 8.0 ns
     - pin, asynchronous to ``clk``
     - ring node and its half of the handshakes

Clock tree
~~~~~~~~~~

Each partition builds its own tree of ``clk``, and the top's tree takes each
partition's ``clk`` pin as a sink of the partition's own insertion delay.
The table gives the insertion delay over both levels, read flat from the
routed layouts with extracted parasitics and propagated clocks, at every
register clock pin and every memory clock pin (the register files' read and
write clocks both). A figure is the rising arrival midway between the early
and the late one, in ps. They come from ``make clock-tree`` at commit
``6a79103``.

.. list-table::
   :header-rows: 1

   * - Group
     - Registers
     - Memory clock pins
     - SS min, mean, max
     - SS skew
     - FF min, mean, max
     - FF skew
   * - top
     - 4,793
     - 6
     - 370.2, 381.4, 420.6
     - 50.4
     - 199.7, 206.7, 235.3
     - 35.6
   * - ``u_part0``
     - 1,387
     - 6
     - 363.7, 367.8, 374.3
     - 10.5
     - 197.5, 203.8, 210.8
     - 13.3
   * - ``u_part1``
     - 1,387
     - 6
     - 363.6, 367.7, 374.2
     - 10.5
     - 197.5, 203.8, 210.8
     - 13.3
   * - ``u_part2``
     - 1,387
     - 6
     - 368.1, 372.2, 378.6
     - 10.5
     - 199.5, 205.7, 212.8
     - 13.3
   * - ``u_part3``
     - 1,387
     - 6
     - 366.6, 370.7, 377.2
     - 10.5
     - 199.7, 206.0, 213.0
     - 13.3
   * - all
     - 10,341
     - 30
     - 363.6, 375.1, 420.6
     - 57.0
     - 197.5, 205.7, 235.3
     - 37.7

Over registers alone the skew is 36.9 ps at SS and 29.0 ps at FF in the top,
9.4 and 11.6 ps in each partition, and 43.5 and 31.1 ps over both levels.
The top's skew is set by its memories. Their clock pins hang on register
leaves and are clocked 18 to 39 ps after the top's register mean at SS, the
eviction queue's latest. The memory clock pins load the tree with the
capacitance of typical-only views, so their figures are estimates.

The requirements set no limit on insertion delay or skew. The one limit is
the top's share of skew at the partition inputs, from the timing constraints
note (section Partition port budgets): at FF, a partition's register mean
may come at most 30 ps after the earliest top register that feeds its
inputs. The check measures 4.0 to 6.2 ps for the four instances at FF,
and reads -2.6 to 1.9 ps at SS.

Reset structure
~~~~~~~~~~~~~~~

Each reset pin goes through a three-flop synchronizer in each domain, with
assertion and release synchronized, then one distribution register. The
result is an ordinary timed net, and every flop uses it as a synchronous
reset, so all flops of a domain enter and leave reset on the same edge. The
core domain's distributed reset is also the partitions' ``rst_n``.

Ring handshake
~~~~~~~~~~~~~~

A ring access crosses to the core as a request toggle with held address,
write flag and data. The core answers with an acknowledge toggle and held read
data and status. Each toggle enters the other domain through four flops,
which equals the three synchronizer flops and the distribution register of
the reset path, so that a reset from the other domain always acts no later
than a toggle that the reset caused. Both halves of the handshake are held in
reset while either domain is in reset. A core reset makes the ring node answer
the access in progress with an error.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - ``mbist_mode``
     - Clocks
   * - ``func``
     - 0
     - 0
     - 0
     - ``clk`` 0.941 ns, ``ring_clk`` 8.0 ns
   * - ``mbist``
     - 0
     - 0
     - 1
     - ``clk`` 0.941 ns, ``ring_clk`` 8.0 ns
   * - ``shift``
     - 1
     - 1
     - free
     - both 10 ns, synchronous

Size
----

The owner's estimates were 24,000 cells for a partition and 16,000 for the
top. The first synthesis at the slow corner, with RVT and LVT cells and
registers kept, gave these counts.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Registers
     - Note
   * - ``pfc_part``
     - 4,085
     - 1,387
     - memories included, scan not yet inserted
   * - ``pfc_top``, ``STASH_DEPTH`` 96
     - 21,850
     - 5,277
     - partitions as black boxes
   * - ``pfc_top``, ``STASH_DEPTH`` 64
     - 19,330
     - 4,861
     - the depth now set

The partition is a sixth of its estimate. Its four memories hold the table,
and its logic is four 104-bit compares, the victim select and the pipeline
registers, so nothing is missing from it. We correct its planned size to
5,000 cells. The stash is the top's largest unit because of its two
signature matchers (lookups and transactions), so ``STASH_DEPTH`` is set to
64, the end of the accepted range nearest the top's 16,000 cells. We correct
the top's planned size to 20,000 cells. Nothing was padded or cut.

Floorplan
---------

The top-level floorplan note gives the outline and its derivation. In short,
the die is an L of 273.888 x 410.400 um with the northeast quarter removed
(84,302.7 um2). The lower leg holds ``u_part1`` to ``u_part3`` in R0 with
their pin edges facing north, the west leg holds ``u_part0`` mirrored (MX),
the spine runs between the rows, and the top core with the stash and
eviction-queue memories stands at the inner corner.

The partition is 76.626 x 172.8 um. Ways 0 and 1 are stacked on the west side
(MY, pins facing east) and ways 2 and 3 on the east side (R0, pins facing
west). The logic column between them holds the reference-bit memory at
mid-height, because its BIST and write inputs come from the pin edge at the
north end of the column. Its width follows from the 54% utilization target
with the memories counted.

Scan
----

Every flop except the synchronizers' first stages becomes a scan flop. Each
partition has four chains, the top's core domain nine and the ring node one,
with at most 600 flops a chain. Chains are stitched by placement and stay
inside one level and one clock domain.

RTL freeze
----------

The RTL is frozen from commit 21cc100, after the first whole sign-off of
both levels. From then on an RTL change needs a reason from a report, a
review finding or a failing test, and its commit names that reason.

One change followed. The sign-off's RTL check found 766 of the stash's 768
signature bits with next states that differed from the synthesized netlist.
The write through a 7-bit index into 64 entries left the unreachable indices
64 to 127 to each reader's handling of an out-of-range write. Commit 19c79b5
gives each entry its own enable, decoded from every index bit, and the check
then proves every signature bit.

Release 1.1
-----------

Release 1.1 adds the read-only registers ``STASH_LEVEL`` (0x0D) and
``EVICT_LEVEL`` (0x0E), specified in the interface note (section "Level
registers"). The RTL of release 1.0 stays frozen, and the change is a patch
applied to a copy of it:

- ``pfc_stash`` keeps a 7-bit count of the entries in its signature CAM,
  cleared with them, one lower at the edge that takes an entry out for a
  replacement and one higher at the write of a spilled entry. An assertion
  holds it equal to the number of occupied entries;
- ``pfc_regs`` samples that count and the eviction queue's ``queued`` count
  every core cycle, like its event inputs, and reads them at 0x0D and 0x0E.

The routed top takes the change as an ECO, planned in "Release 1.1 ECO",
which adds 21 flops and replaces the data cones of eight flops of the ring
handshake.

The 1.125 GHz grade
-------------------

Release 1.2 adds a faster grade of release 1.1, ``pfc_part_fast`` and
``pfc_top_fast``, with the same function, memories, outlines and pins, built
afresh with ``clk`` at 888 ps (1.125 GHz). Cycle counts do not change, so
the lookup latency in cycles and the throughput per cycle stay those of
release 1.1.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - Change from release 1.1
   * - ``func``
     - ``clk`` 0.888 ns, ``ring_clk`` 8.0 ns
     - core period
   * - ``mbist``
     - ``clk`` 0.888 ns, ``ring_clk`` 8.0 ns
     - the march takes 4.55 us in place of 4.82 us
   * - ``shift``
     - both 10 ns, synchronous
     - none

MBIST runs on ``clk``, so the march still takes 5,125 cycles against the
limit of 20,000. Scan shift runs from the tester at 10 ns in both grades.
In the trial layout the longest chain holds 535 flops in the top and 347
in the partition, so one load takes 5.35 us. Shift setup does not depend on
the core period, but shift hold at FF does depend on the grade's new layout.
The trial met it by +9.6 ps, on a partition register into the next scan
input, and the ring node's chain of 65 flops shifts on a tree some 150 ps
shorter than the core's at FF. Flat shift hold at FF is one of the classes
that the grade's repair watches.

The grade may use SLVT cells in timing repair only, at most 25% of the
cells at each level. Release 1.1 uses none. The paths that may take them
are the partition's victim select and the stash's free-slot search, the
worst register paths of each level in the first trial.

The port budgets at 888 ps are derived in the timing constraints note and
the power and drop in the top-level floorplan note, each in its section
"The 1.125 GHz grade". The partition's power is expected to rise from 37.3
to at most 38.5 mW, and sign-off read 38.6 mW with 0.32% drop on VDD after
its straps were packed. The top's power is expected to rise from 184.5 to at
most 191 mW, and its drop from 1.73% to at most 1.79% of its 2.5% share. The
top's sign-off read 191.5 mW, half a milliwatt over that bound, and 1.28%
drop, the packed partition straps included (release run of release 1.2).

The rectangular derivative
--------------------------

Release 1.3 adds a derivative of release 1.1 for the second SmartNIC, whose
chip floorplan gives the block a rectangular slot of 362.880 x 228.960 um
(83,085.0 um2) in place of the L. It keeps release 1.1's function (the
patched sources), the 941 ps core clock, the three modes, the top's port
budgets, the layers, the SLVT bar, the drop shares, and the scan, MBIST and
read path targets. The bench is release 1.1's. The partition is release
1.1's own, reused as built in all four instances (routed DEF
``3410553371ba8deb``), and only the top, ``pfc_top_rect``, is built afresh.

The slot's neighbours set the pin edges:

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Neighbour
   * - ``lkp_req_*``
     - west, along the band
     - the parser
   * - ``ring_*``, ``ring_clk``, ``ring_rst_n``
     - west, beside ``u_part0``
     - the register ring
   * - ``lkp_rsp_*``
     - east, along the band
     - the match-action stage
   * - ``ins_*``, ``evict_*``
     - north
     - the host queue manager
   * - ``clk``, ``rst_n``
     - north, at the middle
     - the chip's clock and reset
   * - ``scan_*`` of a partition's four chains
     - north, above that partition
     - the tester
   * - ``scan_en``, ``test_mode``, ``mbist_mode``, the top's ``scan_*``
     - west, beside ``u_part0``
     - the tester
   * - none
     - south
     -

The core clock and reset enter at the middle of the north edge so that the
root of the core tree is central over the band and the four partitions'
clock pins. Each partition's scan ports sit right above its pin edge,
because a partition's ``scan_out`` leaves it 600 ps into the cycle and has
only its 250 ps top budget and the wire left. The ring and the remaining
test pins are slow (4 ns and 10 ns) and use the west margin.

The derivative's floorplan, clock trees and power are planned in the
top-level floorplan note and its flow constraints in the timing constraints
note, each in its section "The rectangular derivative".
