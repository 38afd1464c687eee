Pangani-FC interface
====================

Pangani-FC is the exact-match flow cache of one 400G port. It takes lookups of
IPv4 5-tuples, answers each with a hit flag and a 20-bit action index, takes
inserts from the host queue manager and posts the flows that it drops as
eviction records. This note gives everything that can be seen at the ports and
registers of ``pfc_top``, and the ports of the hardened partition ``pfc_part``.
Every interface is valid/ready: a transfer happens on a rising edge of its
clock at which both valid and ready are high. A valid, once raised, stays high
with its data unchanged until the transfer.

Top-level ports
---------------

Core-domain ports are timed on ``clk``, ring ports on ``ring_clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - core clock, 941 ps
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous at the pin
   * - ``ring_clk``
     - in
     - 1
     - register ring clock, 8.0 ns, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - ring reset, active low, asynchronous at the pin
   * - ``lkp_req_valid``, ``lkp_req_ready``
     - in, out
     - 1, 1
     - lookup request handshake
   * - ``lkp_req_key``
     - in
     - 104
     - 5-tuple key (see `Key layout`_)
   * - ``lkp_req_tag``
     - in
     - 16
     - opaque tag, returned with the response
   * - ``lkp_rsp_valid``, ``lkp_rsp_ready``
     - out, in
     - 1, 1
     - lookup response handshake
   * - ``lkp_rsp_tag``
     - out
     - 16
     - the request's tag
   * - ``lkp_rsp_hit``
     - out
     - 1
     - the key is in the cache (a way or the stash)
   * - ``lkp_rsp_stash``
     - out
     - 1
     - the hit came from the stash
   * - ``lkp_rsp_part``
     - out
     - 2
     - partition that the key hashes to, hit or miss
   * - ``lkp_rsp_action``
     - out
     - 20
     - action index of the hit, 0 on a miss
   * - ``ins_valid``, ``ins_ready``
     - in, out
     - 1, 1
     - insert handshake
   * - ``ins_key``
     - in
     - 104
     - key to insert or update
   * - ``ins_action``
     - in
     - 20
     - its action index
   * - ``evict_valid``, ``evict_ready``
     - out, in
     - 1, 1
     - eviction record handshake
   * - ``evict_key``, ``evict_action``
     - out
     - 104, 20
     - the dropped flow
   * - ``evict_reason``
     - out
     - 4
     - 1 cold victim, 2 stash full, 3 signature conflict
   * - ``ring_in_valid``, ``ring_in_ready``, ``ring_in_data``
     - in, out, in
     - 1, 1, 16
     - register ring input, on ``ring_clk``
   * - ``ring_out_valid``, ``ring_out_ready``, ``ring_out_data``
     - out, in, out
     - 1, 1, 16
     - register ring output, on ``ring_clk``
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in functional use
   * - ``test_mode``
     - in
     - 1
     - scan test mode, 0 in functional use (clock gates open)
   * - ``mbist_mode``
     - in
     - 1
     - memory BIST mode, static
   * - ``scan_in``, ``scan_out``
     - in, out
     - 26, 26
     - scan chains: bits 4p to 4p+3 belong to partition ``u_part<p>``,
       bits 16 to 24 to the top's core domain, bit 25 to the ring node

Key layout
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits of the key
     - Field
   * - 103:72
     - source IPv4 address
   * - 71:40
     - destination IPv4 address
   * - 39:24
     - source port
   * - 23:8
     - destination port
   * - 7:0
     - IP protocol

The cache treats the key as 104 opaque bits.

Hash
~~~~

The hash ``h`` is CRC-32 with the reflected IEEE polynomial (``0xEDB88320``),
the register loaded with the seed, the key shifted in least significant bit
first (bit 0 first, bit 103 last), and no final inversion. For each key bit
``b``: ``fb = h[0] ^ b``, ``h = h >> 1``, and if ``fb`` then
``h = h ^ 0xEDB88320``. Fields of the result:

.. list-table::
   :header-rows: 1

   * - Bits of ``h``
     - Use
   * - 1:0
     - partition
   * - 9:2
     - set within the partition
   * - 21:10
     - stash signature

Lookup
------

A lookup returns ``hit`` and the action of the entry whose key equals the
request key, looking in the four ways of the key's set in its partition and in
the stash. A key is never held in two places. A hit makes the entry's reference
bit 1. Responses leave in acceptance order, with the request's tag.

With ``lkp_rsp_ready`` high, an uncontended lookup accepted at edge ``A`` is
taken as a response at edge ``A + 10`` (``lookup_latency_cycles`` is 10, the
bound is 12). ``lkp_req_ready`` stays high, one lookup per cycle, while
lookups go to distinct partitions and no insert takes a slot. The response
queue holds 16 responses: with ``lkp_rsp_ready`` low, at most 16 lookups are
accepted beyond those taken.

A lookup is held at dispatch while:

- its partition has an insert slot reserved in that cycle;
- its partition and set belong to an insert between that insert's read and
  write of the set;
- an insert's stash transaction has waited 8 cycles for a free stash cycle
  (one cycle is then left free).

Up to two more lookups are accepted behind a held one before
``lkp_req_ready`` falls. ``lkp_req_ready`` is also low while the response
queue and the lookups in flight fill 16 places, and while the core is in
reset, clearing or flushing, or ``mbist_mode`` is high.

Insert
------

An insert of key ``K`` with action ``A`` does exactly one of these:

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
     - Record
   * - ``K`` is in the stash
     - its action becomes ``A``
     - none
   * - ``K`` is in a way of its set
     - that way's action becomes ``A``, reference bit 1
     - none
   * - a way of the set is invalid
     - the lowest invalid way takes ``K``, reference bit 1
     - none
   * - a way has its reference bit 0
     - the lowest such way takes ``K``, reference bit 1
     - the old entry, reason 1
   * - all ways hot, a stash entry holds ``K``'s signature
     - that entry takes ``K``
     - the old entry, reason 3
   * - all ways hot, a stash entry is free
     - the lowest free entry takes ``K``
     - none
   * - all ways hot, stash full
     - the entry at the round-robin pointer takes ``K``, the pointer advances
       by one (modulo ``STASH_DEPTH``)
     - the old entry, reason 2

The round-robin pointer is at entry 0 after a reset, a flush and the clear
after ``mbist_mode`` falls.

The reference bits used to pick a cold way include every hit of a lookup
that comes before the insert (see `Ordering rules`_), and every sweep clear
done before the choice.

``ins_ready`` is low while the core is in reset, clearing, flushing or in
``mbist_mode``, while the insert engine holds an insert it can't start (its
partition has one in flight, the stash is busy or a spill waits for it, or no
eviction-queue place can be reserved), and while the insert stage is full.

Ordering rules
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - a lookup and an insert of one set (the same key or another), or of
       one stash entry
     - Order is free while both are in flight: the lookup returns the state
       before or after the insert, and its hit counts for the insert's
       victim choice only when it comes first. A lookup accepted before the
       insert comes first if no other insert is in flight between the two
       acceptances, and in any case if it is accepted 20 cycles or more
       before the insert. A lookup accepted 64 cycles or more after the
       insert, with ``evict_ready`` high since the insert and no other
       insert in flight in between, returns the state after it. With ``n``
       other inserts in flight at some time in between, that bound is
       ``64 + 80n`` cycles.
   * - two inserts of one key
     - Done in acceptance order. The second sees the first's result.
   * - inserts of two partitions on one stash entry
     - Stash transactions run one at a time in the order they start. The
       result equals that serial order: each eviction record names the entry
       that was really replaced, and no key is lost without a record.
   * - inserts of different partitions
     - May finish out of acceptance order. Their eviction records may leave in
       either order.
   * - a seed write against traffic
     - Lookups and inserts accepted before the ring write reaches the core
       finish under the old seed. Then every entry is dropped, without records.
       Later lookups miss until the key is inserted again. Records already in
       the eviction queue stay.
   * - a ring access against either reset
     - See `Resets`_.

Clock-hand sweep
----------------

Each partition holds 1024 reference bits (256 sets by 4 ways) in 32 rows of 32
bits. Row ``r`` holds sets ``8r`` to ``8r+7``; bit ``4s+w`` of the row is way
``w`` of set ``8r+s``. Every ``SWEEP_INTERVAL`` cycles the hand clears the next
row to 0 (rows in increasing order, wrapping); when the write port is busy with
hit and insert updates the clear waits for the next free cycle. An interval of
0 stops the hand. A written interval applies from the next cycle: the next
clear falls due at most the new interval plus one cycle after the write, and
then waits for a free cycle like any other.

Eviction
--------

Each record is ``{evict_key, evict_action, evict_reason}``. The queue holds 64
records, and every record posted is delivered once, in the order it was
written to the queue. Records of one partition's inserts leave in their
inserts' order. An insert is started only with a place in the queue reserved,
so an insert never stops halfway for a full queue. With ``evict_ready`` held
low the core holds at most 68 records (64 in the queue and 4 in the output
register and the places that feed it), and inserts stop being accepted once
the queue's reservations reach 64.

Register ring
-------------

The ring carries 16-bit words on ``ring_clk``. A packet is three words:

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0, header
     - 15:12
     - destination node
   * -
     - 11:8
     - 0
   * -
     - 7
     - write (1) or read (0)
   * -
     - 6
     - response: 0 in a request, set by the node that answers
   * -
     - 5
     - error: set with the response when the access failed
   * -
     - 4:0
     - 0, kept as received
   * - 1, address
     - 15:0
     - register address
   * - 2, data
     - 15:0
     - write data; in a read's response, the register's value

The node answers requests whose destination equals its node number
(parameter ``RING_NODE``, 5 by default) and that have the response bit clear.
Every other packet passes through unchanged and in order. The answer is the
same packet, with bit 6 set, bit 5 set on an error and, for a read, the data
word replaced (0 on an error). An answered packet goes out in place of the
request. While the node waits for the core, ``ring_in_ready`` is low.

An access fails (error bit, no effect) when its address is not in the map,
when it writes a read-only register, when the core is in reset at any time
during the access, or when the core is reset during it.

Registers
~~~~~~~~~

All registers are 16 bits wide and live in the core domain. A core reset
returns each to its reset value; a ring reset alone changes none.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - ``ID``
     - R
     - 0x5046
     - block identifier
   * - 0x01
     - ``STATUS``
     - R
     - 0
     - bit 0 clearing or flushing, 1 MBIST busy, 2 MBIST done, 3 any MBIST
       fail, 4 ``mbist_mode`` pin. Bits 15:5 read 0.
   * - 0x02
     - ``SEED_LO``
     - RW
     - 0xFFFF
     - hash seed bits 15:0; a write flushes the cache
   * - 0x03
     - ``SEED_HI``
     - RW
     - 0xFFFF
     - hash seed bits 31:16; a write flushes the cache
   * - 0x04
     - ``SWEEP_INTERVAL``
     - RW
     - 0x0040
     - cycles between two row clears of the clock hand, 0 stops it
   * - 0x05
     - ``MBIST_CTRL``
     - RW
     - 0x0002
     - bit 0 start (write 1, reads 0; ignored unless ``mbist_mode`` is
       high and no march runs), bit 1 add the checkerboard background,
       taken from the write that starts the march. Bits 15:2 read 0 and
       ignore writes.
   * - 0x06
     - ``MBIST_FAIL_LO``
     - R
     - 0
     - fail bits of macros 0 to 15
   * - 0x07
     - ``MBIST_FAIL_HI``
     - R
     - 0
     - fail bits of macros 16 to 23 in bits 7:0
   * - 0x08
     - ``LOOKUP_COUNT``
     - R
     - 0
     - lookups accepted, modulo 2\ :sup:`16`; since the last read and
       saturating in release 1.4's counter change
   * - 0x09
     - ``HIT_COUNT``
     - R
     - 0
     - lookup responses with ``hit``, modulo 2\ :sup:`16`; since the last read and
       saturating in release 1.4's counter change
   * - 0x0A
     - ``INSERT_COUNT``
     - R
     - 0
     - inserts accepted, modulo 2\ :sup:`16`; since the last read and
       saturating in release 1.4's counter change
   * - 0x0B
     - ``EVICT_COUNT``
     - R
     - 0
     - records written to the eviction queue, modulo 2\ :sup:`16`; since the last read and
       saturating in release 1.4's counter change
   * - 0x0C
     - ``MBIST_CYCLES``
     - R
     - 0
     - core cycles of the last march, from start to done, saturating
   * - 0x0D
     - ``STASH_LEVEL``
     - R
     - 0
     - valid stash entries, 0 to 64 (added in release 1.1)
   * - 0x0E
     - ``EVICT_LEVEL``
     - R
     - 0
     - records held in the eviction queue, 0 to 64 (added in release 1.1)

Addresses from 0x0F up are not in the map. In release 1.0, 0x0D and 0x0E were
not in the map either and answered with the error bit.

Statistics counters
~~~~~~~~~~~~~~~~~~~

In release 1.4's counter change (``pfc_top_meco``), the four statistics
counters at 0x08 to 0x0B are cleared by a read and hold at 0xFFFF. Up to
release 1.3, and in the spare-cell base, each counts modulo 2\ :sup:`16`.
At one lookup a cycle a 16-bit count wraps every 62 us, well inside a
host's polling interval, so the host could not tell how often it had
wrapped. Now each read covers exactly the interval since the previous read
of the same counter, and 0xFFFF says that the interval overflowed.

- A ring read of a counter returns its value and clears it at the same core
  edge. An event sampled at that edge counts in the next interval, so two
  reads never lose an event or count one twice.
- A counter holds at 0xFFFF instead of wrapping to 0.
- A write to a counter fails with the error bit and clears nothing, as a
  write to any read-only register does. A read of any other address clears
  no counter.
- The core reset clears every counter, as before.

A read clears its counter when it reaches the core. A ring reset after that
point can drop the response on its way back, and the host then sees a
failed access while the count of that interval is gone. A host that resets
the ring must take the next read of each counter as the start of a new
interval. A ring reset before the request reaches the core leaves the
counter as it was.

Level registers
~~~~~~~~~~~~~~~

``STASH_LEVEL`` and ``EVICT_LEVEL`` were added in release 1.1, so that a host
can tell a growing backlog from a stall and a stash near full from a quiet one.
Bits 15:7 of both read 0.

``STASH_LEVEL`` counts the stash entries that a lookup can hit. It moves as
follows:

- An insert spilled into a free entry adds one when the entry is written.
- An insert spilled into a full stash replaces the entry under the replacement
  pointer. That entry stops counting when it is chosen and counts again when the
  new key is written, so a full stash reads 63 for the cycles in between (at
  least four). A spilled insert whose signature is already in the stash
  replaces that entry in the same way.
- An insert that updates a key already in the stash, a lookup, a hit and the
  clock-hand sweep leave it unchanged.
- The flush after a seed write makes it 0, together with the stash.
- The clear after ``mbist_mode`` falls makes it 0. While ``mbist_mode`` is high
  it keeps the value that it had when the mode was entered.

``EVICT_LEVEL`` counts the records written to the queue memory and not yet
read out of it towards ``evict_valid``. Up to four records that have been read
out (in the memory's read pipeline, the output register and the places that
feed it) are not counted, so with ``evict_ready`` held low the core holds 68
records when ``EVICT_LEVEL`` reads 64. It moves as follows:

- Each record written adds one, a stash record and a partition's cold victim
  alike. Each record read out towards the port takes one away. A write and a
  read in the same cycle leave it unchanged.
- With ``evict_ready`` low it rises to 64 at most, and inserts that could
  evict stop being accepted once the queue's reservations reach 64.
- The flush after a seed write does not clear the queue. Records go on leaving
  during the flush, and ``EVICT_LEVEL`` goes on falling with them.
- While ``mbist_mode`` is high, ``evict_valid`` is low and no record leaves.
  Reads out of the memory go on until the four places are full, so the level
  can fall by up to four after the mode is entered and then keeps its value.
  The clear after ``mbist_mode`` falls drops the records held and makes it 0.

A core reset makes both registers 0 for as long as it lasts, like every
register of the core domain, and accesses during it fail. The ring node learns
that a core reset has ended through its own synchronizer, four ``ring_clk``
edges after ``rst_n`` rises (at most 40 ns), and until then it still answers
with the error bit. The first read after that returns 0, and so does every
read until the first insert is written. A ring reset alone changes neither
register, and the first read after it returns the current level.

Each level is copied into the register file once a core cycle. A read returns
the level that its counter held two core edges before the edge at which the
core captures the response data. A change made at that edge or at the one
before it is seen by the next read.

Macro numbers for the fail bits: macro ``5p + w`` is way ``w`` (0 to 3) of
partition ``p``, macro ``5p + 4`` its reference-bit memory, 20 and 21 the
stash's low and high halves, 22 and 23 the eviction queue's low and high
halves.

Memory BIST
-----------

``mbist_mode`` is a static pin. It must rise only while no lookup, insert or
ring access is in flight; the outcome of an operation in flight when it rises
is undefined. With ``mbist_mode`` high the lookup, insert and eviction handshakes are closed
(``lkp_req_ready``, ``ins_ready``, ``lkp_rsp_valid`` and ``evict_valid`` low).
Writing ``MBIST_CTRL`` with bit 0 set clears the 24 fail bits and starts March
C- on all 24 macros at once: up(w0); up(r0, w1); up(r1, w0); down(r0, w1);
down(r1, w0); up(r0), over addresses 0 to 255, each element one memory access
per cycle. A macro with fewer words takes part only at its own addresses. With
``MBIST_CTRL`` bit 1 set the march runs a second time with the checkerboard
background, in which data bit ``i`` at address ``a`` is the solid value XOR
``(i ^ a) & 1``. A read that differs from the expected word sets the macro's
fail bit. ``STATUS`` shows busy, then done; the march takes 5,125 core cycles
with both backgrounds (5,120 commands and 5 cycles until the fail bits settle).

When ``mbist_mode`` falls, the core clears the partitions, the stash and the
eviction queue as after a reset, before it opens the ports again. The clear
changes no stored value: the configuration, the fail bits, the done bit,
``MBIST_CYCLES`` and the statistics counters keep theirs. ``STATUS`` bit 0
shows the clear, and the two levels follow the cleared stash and queue (see
`Level registers`_).

Resets
------

.. list-table::
   :header-rows: 1

   * - Event
     - Effect
   * - ``rst_n`` low
     - every core-domain register and the cache are cleared; core ports closed
       (readies and valids low) from the first core edge after the pin falls
       plus the synchronizer; the ring node answers any access with an error
   * - ``rst_n`` high again
     - the partitions clear all 256 sets (about 260 cycles), then
       ``lkp_req_ready`` and ``ins_ready`` rise
   * - ``ring_rst_n`` low
     - the ring node is cleared and its ports closed; configuration, cache,
       queue and counters stay. A register write that reached the core before
       the reset is done once; one that had not is not done
   * - both low
     - both of the above

Each reset must stay low for at least 40 ns (five ``ring_clk`` periods), so
that it reaches both domains through their synchronizers. A port accepts no
transfer while the logic behind it is in reset. The first request after a
reset ends is accepted normally.

Partition ports
---------------

``pfc_part`` is hardened once and placed four times. All its ports are on
``clk``; ``rst_n`` is the top's synchronized core reset and is a synchronous
input here.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - core clock, synchronous reset (active low)
   * - ``scan_en``, ``test_mode``, ``mbist_mode``
     - in
     - 1 each
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - scan chains
   * - ``cfg_sweep_interval``
     - in
     - 16
     - clock-hand interval
   * - ``op_lkp_valid``
     - in
     - 1
     - lookup issued to this partition
   * - ``op_lkp_set``, ``op_lkp_key``
     - in
     - 8, 104
     - its set and key (shared by all four partitions)
   * - ``op_ins_valid``
     - in
     - 1
     - insert issued to this partition
   * - ``op_ins_set``, ``op_ins_key``, ``op_ins_action``
     - in
     - 8, 104, 20
     - its set, key and action (shared)
   * - ``op_flush``
     - in
     - 1
     - one-cycle pulse: clear every set
   * - ``res_lkp_valid``, ``res_lkp_hit``, ``res_lkp_action``
     - out
     - 1, 1, 20
     - lookup result
   * - ``res_ins_valid``, ``res_ins_outcome``
     - out
     - 1, 2
     - insert result: 0 update, 1 fill, 2 evict, 3 spill
   * - ``res_ins_key``, ``res_ins_action``
     - out
     - 104, 20
     - the victim, when the outcome is evict
   * - ``res_busy``
     - out
     - 1
     - in reset or clearing
   * - ``bist_valid``, ``bist_write``, ``bist_addr``
     - in
     - 1, 1, 8
     - march command: access, write or read, address
   * - ``bist_value``, ``bist_checker``
     - in
     - 1, 1
     - data polarity and checkerboard background
   * - ``bist_clear``
     - in
     - 1
     - clear the fail bits
   * - ``bist_fail``
     - out
     - 5
     - sticky fail bits: ways 0 to 3, reference bits

Partition timing
~~~~~~~~~~~~~~~~

Edge ``T`` is the one at which the partition's input register takes an
operation.

.. list-table::
   :header-rows: 1

   * - Operation at edge ``T``
     - Way memory
     - Reference memory
     - Result
   * - lookup
     - read at ``T+1``
     - on a hit, write the bit at ``T+4``
     - ``res_lkp_*`` for one cycle after ``T+4``
   * - insert
     - read at ``T+1``, write at ``T+5``
     - read at ``T+1``, write at ``T+4``
     - ``res_ins_*`` for one cycle after ``T+5``
   * - march command
     - access at ``T+1``
     - access at ``T+1``
     - fail bits after ``T+3``

The top never issues an operation at ``T+4`` after an insert at ``T`` (the
write slot), nor a lookup of the insert's set at ``T+1`` to ``T+3``. It issues
at most one insert per partition until that insert's result is back.
``op_flush`` is issued only with no operation in flight; ``res_busy`` is high
from the next cycle until the 256 sets are clear. Operations issued while
``res_busy`` is high are ignored.
