Release 1.1 ECO
===============

Release 1.1 adds two read-only registers to the core domain, ``STASH_LEVEL``
at 0x0D and ``EVICT_LEVEL`` at 0x0E (interface note, section "Level
registers"). Release 1.0 is signed off and frozen, so the change is made as a
functional ECO on the routed top. The RTL, the scripts and the constraints of
release 1.0 stay as they are, and make still rebuilds release 1.0 from them.
The partitions are not touched.

Patch
-----

The RTL change is a patch in ``eco/`` that make applies to a copy of the
sources. The testbench and the reference model change by patches of their own.

.. list-table::
   :header-rows: 1

   * - Module
     - Change
   * - ``pfc_stash``
     - a 7-bit register ``level``, cleared with ``occupied``, one lower at the
       edge that takes an entry out of the signature CAM for a replacement, one
       higher at the edge that writes a spilled entry; new output ``level``
   * - ``pfc_evict_queue``
     - none; its ``queued`` count is already the level
   * - ``pfc_top``, ``pfc_ctrl``
     - the two levels wired to the register file
   * - ``pfc_regs``
     - two 7-bit registers that sample the levels every core cycle, with the
       core reset, and two more entries in the read decode
   * - ``pfc_ring_handshake``
     - none in the source; its ``response_data[6:0]`` and ``response_error``
       take the wider decode

The levels are sampled in the register file, like the event inputs, because
they come from across the top. ``EVICT_LEVEL`` reuses the queue's ``queued``
register, so no counter is added there.

Registers whose next state changes:

- new: ``u_stash.level[6:0]``, ``u_ctrl.u_regs.stash_level[6:0]``,
  ``u_ctrl.u_regs.evict_level[6:0]``, 21 flops;
- changed: ``u_ctrl.u_ring_handshake.response_data[6:0]`` and
  ``response_error``. Bits 15:7 of the response read 0 at 0x0D and 0x0E, as
  they did for an unmapped address, so their next state is unchanged.

Netlist transplant
------------------

The patched sources are synthesized with release 1.0's settings. Synthesis
maps the whole top afresh, so unchanged logic can come out with other cells
and other pin orders. A register is therefore called changed by its function,
not by its structure. Each register's cone in the new netlist is set beside
its cone in release 1.0's netlist, with registers, ports, memory and partition
pins as leaves and leaves of one name taken as one variable. Cones of the
same structure are equal. Every other pair goes to an SMT solver, which must
prove it equal or show a difference. A register that is new, or whose cone
differs, is changed. Outputs and the pins of memories and partitions must
keep their function, or the ECO stops. The first run compared 3,873 pairs,
proved 3,865 equal and found exactly the 8 changed registers of the table
above.

A copy of release 1.0's routed top is then edited:

- the fill is removed, so that new cells find free sites. It is placed again
  at the end;
- the old fan-in cone of each changed register is cut at its D pin, and every
  gate left without a load is removed, repeatedly, down to the leaves. Gates
  that still feed other logic stay;
- the new cone of each changed register is copied in from the new netlist as
  new instances and nets. Each leaf is joined to the net of the same register
  output, port or pin in the routed top. Registers match by name, and new
  gates get a prefix of their own;
- the new registers are created as the scan flops that the scan stage uses;
- new cells are placed at the centre of the pins they connect to and
  legalized, with every cell of release 1.0 locked in place.

Scan and clock
--------------

The new flops of each module form one segment. A segment is spliced into the
top core-domain chain whose flop lies nearest to it, ahead of that flop's
successor, in nearest-neighbour order. The chain must stay at 600 flops or
fewer. The scan flops have only a QN output, so every stage inverts. A
segment of odd length therefore ends in an inverter, and the chain reads
back what it is fed as before. The new chain order is written beside the
release 1.0 chain report, and the scan shift simulation reads it.

Each new flop takes its scan enable from the nearest scan-enable net that is
under its fanout limit, and its clock from the nearest leaf net of the
existing ``clk`` tree that drives fewer loads than the largest leaf of the
release. No clock buffer is added, moved or resized.

Routing and timing
------------------

Every net whose pins changed loses its wires and is routed again, global
routing from the existing guides, then detailed routing. The router may also
move the wires of neighbouring nets, so the number of rerouted nets is
measured by the sign-off and bounded by a goal. Antennas are checked and, if
needed, repaired and routed again.

Timing is judged on the routed copy, with every net extracted as sign-off
extracts it (the kit's extraction rules and via resistances), at the slow
corner in one session and at the fast corner in another. The endpoints of the
patch are the data and scan inputs of the new and changed registers and the
scan input of each flop after a spliced segment. Repair runs only where one of
them misses its margin, because every moved cell reroutes its nets. Cells of
release 1.0 are neither resized nor moved, and its untouched nets get no
buffer. Cells that repair adds are legalized and routed in the same round.
The stage records the slacks of both corners in every mode with the sign-off's
mode constraints, to be set beside the sign-off's, then fills and writes the
DEF, GDS, netlist and parasitics.

Every step runs from the start on each change and repeats exactly at a fixed
thread count.

Sign-off
--------

The patched top is signed off under its own configuration, which includes
release 1.0's top limits under the ECO's name and adds:

- a ``[frozen]`` table with release 1.0's final top as the start, keeping
  ports, pins, pin order, outline, placement and clock tree. Each removed cone
  cell and each new flop on the clock tree is listed as an exception. The ECO
  stage stops when it removes a cell that the table does not list;
- goals on the frozen figures (cells added, removed, resized and moved, nets
  rerouted), bounded from the patch's synthesized size, with no cell moved;
- equivalence with the resynthesized patched top, and the RTL check against
  the patched sources.

The project's own checks run on the patched layout as on release 1.0's:
layout checks, scan shift through every chain, flat timing in every mode,
port budgets, memory read paths, MBIST exceptions, the clock tree over both
levels and the four-state reset check.

Risks
-----

- The sampled stash level crosses from the stash, near the memory column, to
  the register file. The sample register is placed between them, and the
  patch's endpoints are checked at both corners.
- New loads on old nets, such as the ``mbist_mode`` port net that the status
  read uses, reroute those nets. Release paths through them can lose slack
  that repair may not win back, since their cells stay as they are.
- The transplant depends on register names matching between the new
  netlist and the routed top. A leaf that cannot be matched stops the ECO.

Release 1.4 counter change
==========================

Release 1.4 makes the four statistics counters (``LOOKUP_COUNT``,
``HIT_COUNT``, ``INSERT_COUNT``, ``EVICT_COUNT``, 0x08 to 0x0B)
clear-on-read and saturating (interface note, section "Statistics
counters"). The derivative's top changes in metal only from release 1.4, so
the change is made on the spare-cell base (floorplan note, section "Spare
cells of the derivative") without adding, removing, resizing or moving a
cell. The product is ``pfc_top_meco``, built in ``build/meco``.

Change
------

``eco/counters/rtl.patch``, applied after release 1.1's patches, gives
each counter a next state of its own in ``pfc_regs``: a read of the
counter's address takes the count and restarts it at the event sampled at
that edge; a full count holds; otherwise the count adds the event. A read
is an access with ``access_valid`` high and ``access_write`` low, which
never fails at these addresses. Writes still fail in the decode, which the
patch leaves alone. The testbench, the reference model and the bench's
list of tests change by patches of their own in the same folder.

The patched sources are synthesized with the derivative's settings, and
release 1.1's cone comparison (``make meco-cones``) sets each register's
cone beside its cone in the derivative's synthesis. Synthesis names the
counters after their new cell kind (``$_SDFFE_PP0P_`` for ``$_SDFF_PP0_``),
so ``flow/meco/register_names.py`` gives them their old names first. The
comparison put 3,555 points to the solver, proved 3,491 equal and found
64 different, none undecided: exactly the 64 counter flops changed, and no
output, memory or partition pin.

Gate patch
----------

The patch is written by hand at the gates, on the base's netlist, in
``eco/counters/gates.txt``. It keeps the existing incrementers, carry
chains and reset terms and adds, for each counter:

- a full-count detector, four ``NOR4`` of the inverted count bits (the scan
  flops give ``QN``) and a ``NAND4``, whose output (``room``) is high while
  the count is not full;
- the event gated by ``room`` in both polarities (``AND2``, ``NAND2``),
  which replaces the raw event at bit 0 and at the root of the carry
  chain, so a full count takes no event;
- a keep term, ``NOR2`` of the inverted reset and the counter's clear,
  which replaces the reset term on every bit's last gate, so a read clears
  bits 15 to 1 through the existing reset logic;
- for bit 0, an ``AOI21`` and an ``INVx1`` that add the event of the read's
  edge, outside reset (``AND2`` of reset and event), to the cleared count.

A read window shared by the four counters (three ``NAND4`` on address bits
15 to 4, a ``NAND4`` of valid, not write, bit 3 and not bit 2, a ``NOR4``
and an ``INVx1``) and one ``NOR3`` each on address bits 1 and 0 give the
clears. ``INSERT_COUNT``'s bit 2 takes its reset inverted, so an ``OR2``
gives it the keep term inverted. ``LOOKUP_COUNT``'s chain starts at a new
``NOR2`` of the gated inverted event and inverted bit 0, a gate less than
the release's two ``AND2``. ``EVICT_COUNT``'s chain is the longest, so its
bits 8 and up take their carry from a ``NAND4`` of the event, bits 0 to 7
and a ``NAND2`` of the upper full-count gates; with bits 8 to 15 all high
and bits 0 to 7 too, that carry is held back, which is a full count.

In all, 58 gates and 92 rewired pins. The reviewer's netlist proof of the
first trial found one rewire on the wrong pin (design review, S1); every
rewire was then listed with the net it leaves and checked against its role.

Mapping and routing
-------------------

``flow/meco/patch.tcl`` maps each gate onto the nearest free spare of its
master, from the mean place of the pins and mapped gates it connects, in
the patch's order. The full-count gates come first, so they take the spares
nearest their counters. The spare's inputs leave the tie net for the
gate's nets, and the rewires move their pins. The stage stops if any input
of a used spare would stay on its tie, and when the list of changed nets
exceeds the bound in the sign-off configuration.

.. list-table::
   :header-rows: 1

   * - Cluster
     - Place
     - Spares used
     - Farthest from its pins' centre
   * - ``c32``
     - first channel, y = 134 um
     - 8 (4 NOR4, 2 NAND4, NOR3, NOR2)
     - 22.2 um
   * - ``c26``
     - first channel, y = 145 um
     - 13 (4 NOR4, 3 NAND4, 2 AND2, NOR3, NOR2, NAND2, AOI21)
     - 20.0 um
   * - ``c33``
     - first channel, y = 156 um
     - 14 (4 NOR4, 2 NAND4, 2 AND2, 2 INVx1, NOR3, NAND2, NOR2, AOI21)
     - 16.0 um
   * - ``c27``
     - first channel, y = 167 um
     - 12 (3 NOR4, 2 INVx1, 2 AND2, NOR3, NOR2, AOI21, NAND2, OR2)
     - 21.0 um
   * - ``c34``
     - first channel, y = 178 um
     - 10 (2 NOR4, 2 NAND4, 2 AND2, NAND2, NOR2, AOI21, INVx1)
     - 14.8 um
   * - ``c02``
     - band, x = 100 um
     - 1 (NAND2)
     - 28.2 um

The gates stand 8.5 um on average from the centre of what they connect.
817 spares remain free, with free spares of all 18 kinds (spare check on
the change, which also finds the 58 used spares to be exactly those of the
mapping, with no input left on a tie).

The patch changes 170 nets: its 58 new nets, the 106 nets of the release
whose pins it moved or added to, and the tie nets of the six clusters whose
spares it used. Those nets lose their wiring and are routed in a session of
their own, with every other net's wiring held as special wiring, and their
wiring is spliced into the base's DEF. Every other net's entry in the DEF
and the whole supply wiring are unchanged, line for line. The router
redraws each changed net whole, so the changed masks are M1 (the new V1
vias' own shapes) to M7 and V1 to V6; M8, M9, V7 and V8 are held by the
sign-off's ``frozen`` check.

Timing
------

``flow/meco/paths.tcl`` times every path into the 64 counter flops on the
stage's extraction, one corner a scene. The worst setup at SS is +29.3 ps,
into ``INSERT_COUNT``'s bit 0 from ``access_valid`` through the read window
and the keep term; the worst of the carry chains is +34.5 ps, into
``LOOKUP_COUNT``'s bit 15. The worst hold at FF is +48.7 ps. The first
trial, with the first plan's spares, missed setup at SS by 238.7 ps, which
moved the plan (floorplan note, section "Reach"). No repair was needed;
repair, had it been, could have used spares only.
