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

The patched sources are synthesized with release 1.0's settings. The set of
changed registers is found by comparing each register's fan-in cone in the new
netlist with its cone in release 1.0's synthesized netlist, by structure, with
registers, ports, memory and partition pins as leaves. A register that is new,
or whose cone differs, is changed. The list is written to the run record and
must equal the list above.

A copy of release 1.0's routed top is then edited:

- the old fan-in cone of each changed register is cut at its D pin, and every
  gate left without a load is removed, repeatedly, down to the leaves. Gates
  that still feed other logic stay;
- the new cone of each changed register is copied in from the new netlist as
  new instances and nets. Each leaf is joined to the net of the same register
  output, port or pin in the routed top. Names in the routed top follow the
  synthesized register names, so registers match by name, and new gates get
  a prefix of their own;
- the new registers are created as the scan flops that the scan stage uses;
- new cells are placed at the centre of the pins they connect to and
  legalized, with every cell of release 1.0 locked in place.

Scan and clock
--------------

The 21 new flops are stitched into the top core-domain chain whose flops lie
nearest to them, between two neighbouring flops of that chain, ordered by
location. The chain must stay at 600 flops or fewer. The new chain order is
written beside the release 1.0 chain report, and the scan shift simulation
reads it. Each new flop is clocked from the nearest leaf buffer of the
existing ``clk`` tree. No clock buffer is added or moved.

Routing and timing
------------------

The nets that the transplant touched are rerouted incrementally: global
routing from the existing guides, then detailed routing. Untouched wires stay.
Timing is repaired at the slow corner for setup and at the fast corner for
hold, each in a session of its own, with release 1.0's sign-off parasitics for
the untouched nets and the router's estimate for the touched ones. Repair may
add buffers and resize new cells only. Cells of release 1.0 are not moved. The
stage records its final slacks beside the sign-off's, then fills, and writes
the DEF, GDS, netlist and the top's hand-off views.

Every step runs from the start on each change and repeats exactly at a fixed
thread count.

Sign-off
--------

The patched top is signed off under its own configuration, which includes
release 1.0's top limits under the ECO's name and adds:

- a ``[frozen]`` table with release 1.0's final top as the start, keeping
  ports, pins, pin order, outline, placement and clock tree. Each removed cone
  cell and each new flop's clock leaf is listed as an exception with its
  reason;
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
  the register file. The sample register is placed between them and the net
  is buffered by repair if needed.
- Hold at the fast corner on the new short paths (the level counter feeds
  itself). Hold repair adds delay buffers at the new flops only.
- The transplant depends on register names matching between the new
  netlist and the routed top. A leaf that cannot be matched stops the ECO.
