Flat timing, port budgets and the top's own checks
==================================================

These checks span both levels and run on the routed databases: ``make
flat``, ``make budgets``, ``make readpath`` and ``make scan-pfc_top``. Each
was seen to fail once, on the first routed top or on a case made for it.

Flat timing
-----------

``make flat`` links the top's routed netlist with the partition's, reads the
partition's parasitics once for each of the four instances and the top's own,
and times each mode (the top's SDC of the mode) at SS and at FF, one session
each. The SDC's helper that sets port delays at the mean clock arrival is
narrowed to the top's own registers, as the top alone sees them, and the
partition's memories keep their 10% derate.

On the first routed top, scan shift missed hold::

    Startpoint: ring_rst_n (input port clocked by ring_clk)
    Endpoint: u_ctrl.u_core_ring_reset_sync.first_stage$_DFF_P_
       -372.0   slack (VIOLATED)

Shift times both reset pins as inputs of their own clocks with no exception,
while the flow SDC bounds them as asynchronous and gives them no hold check.
The ring clock's tree is about 370 ps shorter than the core clock's, so
``ring_rst_n`` reached the core clock's synchronizer far too early, and
``rst_n`` missed by 53 ps. The top's clock tree stage now gives both pins
the shift mode's minimum input delays before hold repair. Flat shift hold at
SS went from -372.0 to +35.2 ps.

Port budgets
------------

``make budgets`` first times the partition alone with its own SDC, at each
corner, and records what the SDC assumes at the first cell behind each input
and at the cell that drives each output, from the mean clock arrival at its
registers. It then times the same pins in every instance of the routed top,
flat, from that instance's own register mean. An input must arrive no later
(SS) and no earlier (FF), and an output must be required no sooner (SS) and
no later (FF), than assumed. On the first routed top::

    u_part3  cfg_sweep_interval[*] input  setup     620.7     634.1     -13.4
    u_part3  op_lkp_key[*]        input  setup     619.6     669.0     -49.4
    u_part3  scan_out[*]          output setup     303.2     282.8     -20.4
    u_part0  scan_in[*]           input  hold       12.3       7.1      -5.2

The partition's timing model does not ask for these budgets: its inputs
reach registers through short paths, so the top saw 113 ps of slack on the
lookup key into ``u_part3`` while the key came 49 ps later than the
partition's SDC allows. The top's flow now puts the budgets on every
partition pin once the tree is built, counted from the instance's clk pin by
the partition's own tree latency (230 ps at SS, 125 ps at FF). Every budget
then holds at both corners, at the cost of 0.2 ps of top-level setup slack
after routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Worst budget margin, SS (ps)
     - Worst budget margin, FF (ps)
     - Top SS setup WNS (ps)
     - Top FF hold WNS (ps)
   * - without budgets in the flow
     - -49.4
     - -5.2
     - +10.9
     - +14.6
   * - with budgets in the flow
     - at least 0
     - at least 0
     - +10.7
     - +12.1

Flat results on the layout that was signed off last (commit 2aa9ca5), in
ps, beside each level's own sign-off:

.. list-table::
   :header-rows: 1

   * - Mode
     - SS setup
     - SS hold
     - FF setup
     - FF hold
     - ``pfc_part`` SS setup / FF hold
     - ``pfc_top`` SS setup / FF hold
   * - func
     - +14.2
     - +32.8
     - +185.6
     - +10.6
     - +85.5 / +14.8
     - +20.3 / +9.3
   * - mbist
     - +14.2
     - +32.8
     - +185.6
     - +10.6
     - +85.5 / +14.8
     - +20.3 / +9.3
   * - shift
     - +5,308.8
     - +32.8
     - +5,650.9
     - +9.2
     - +9,066.7 / +14.8
     - +5,317.1 / +9.0

The worst flat setup path at SS is the ring request toggle into its core
synchronizer, bounded by its 941 ps maximum delay, at the top itself. It
reads 6 ps below the top's sign-off because flat timing takes the flow's
parasitics, not sign-off's own extraction. Every budget holds at both
corners on that layout too.

Memory read paths
-----------------

``make readpath`` follows every output of every memory on each level's
routed database through buffers and delay cells, and fails on any load that
is not a flip-flop D pin. The partition's 558 read data pins and the top's
256 each reach one flop D pin directly. The netlist in
``tests/cases/readpath_gate.v``, with a gate behind two read bits of a
memory, fails it::

    u_macro/rd_out[0] reaches u_gate/A (AND2x2_ASAP7_75t_R)
    u_macro/rd_out[1] reaches u_gate/B (AND2x2_ASAP7_75t_R)

Scan shift
----------

``make scan-pfc_top`` shifts a random pattern through the top's 26 chains
on the routed netlists of both levels, with both clocks in phase. Chains 0 to
15 run through the partitions (346 or 347 flops), 16 to 24 through the top
(526 to 533), and chain 25 through the ring node (65). Every chain returned
its pattern after its stitched length. A chain file that gives chain 25 one
flop fewer fails it.

What went unchecked
-------------------

- Flat timing reads the flow's own parasitics, one set of rules for both
  corners. Sign-off extracts afresh.
- The budgets are checked in the functional mode only. The test pins are
  held there.
- The partition's tree latency in the flow's budget constraints is a setting
  read off its routed layout. A new partition layout needs it read again,
  and ``make budgets`` shows when it is off.
