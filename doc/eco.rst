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
