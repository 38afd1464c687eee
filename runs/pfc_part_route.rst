Routing the partition
=====================

These runs took ``pfc_part`` from detailed placement through the clock tree,
global and detailed routing and fill to the final DEF, the views and the GDS,
with ``make route-pfc_part views-pfc_part gds-pfc_part``, then ran the scan
shift simulation and the whole sign-off. Both runs used the same netlist
(4,085 cells, 1,387 registers). From the netlist to the final DEF the flow
takes about 35 s, and a whole sign-off run about 6.5 minutes.

Clock tree
----------

The tree for ``clk`` has 83 buffers and 71 leaves, 236 to 246 ps of latency
at SS and 9.6 ps of skew by the builder's own count. Each memory clock pin
gets a leaf of its own, but every such leaf hangs from a branch that also
feeds 158 to 237 registers, so the memories sit on the register tree and no
separate macro tree forms. The registers behind the insert clock gate hang
from the same tree. Sign-off read 11.4 ps of skew, 6.7 ps of port skew and 25 ps of clock slew.

The memories ask 50 ps of hold at every corner. With the delay cells freed
for hold repair, the repair after the tree added 306 buffers, against 541
with plain buffers alone, for the same hold slack.

After the tree, every remaining setup miss runs from ``mbist_mode`` through
the collar muxes to the memory address pins::

   600.0  860.5 v input external delay
    58.5 1008.9 v _04654_/Y (OA332x1_ASAP7_75t_L)
    13.7 1102.3 ^ g_way[2].u_mem.u_macro/addr_in[1] (fakeram_256x128)
   -50.0 1095.9   library setup time
                    -6.4   slack (VIOLATED)

The flow SDC leaves ``mbist_mode`` free, while every sign-off mode holds it
constant, so these paths are timed in the flow alone. The worst register to
register path at global routing had +85.9 ps. We judged timing at global
routing on the other paths and let these stand.

Global routing
--------------

With 25% of the tracks held back, 7 gcell edges ended over the reduced
capacity, though all had free tracks. 15% left none on the first run and
one edge once the port buffers came in, 10% none. The tightest area lies in
the logic column under the pin edge, at 107% of what detailed routing can
fill. Detailed routing went from 415 violations to none in five passes.

First sign-off
--------------

The first whole run (commit ea84b72) met setup and hold in every mode and
corner, routing, DRC and LVS, and failed four checks::

   FAIL  electrical   fail port_buffers: 7 ports meet logic with no buffer or pad between: bist_clear, bist_valid, mbist_mode, op_flush, op_ins_valid and 2 more
   FAIL  ir           fail drop/VDD: 1.4054 % (at most 0.5), 9.84 mV at u_ref.u_macro (38.302, 86.304)
   FAIL  gatesim      fail synth/test=workload: fails from seed2, ones: %Error: pfc_lookup_ingress.sv:147: Assertion failed in pfc_tb.dut.u_lookup_ingress.a_credit_bound
   ERROR record       error run: runs/signoff.csv has no row for pfc_part

- The control inputs went straight into gates. The clock tree stage now
  puts a BUFx2 on each of the 284 inputs before the tree is built.
- The reference memory draws about 9 mA (5.8 mW from its Liberty at the
  workload's activity and 0.8 mW by the limits). The current files showed
  it reaching M6 through six M5 to M6 vias a rail, at up to 2.1 mA each.
  The M5 straps over the memories went from 0.12 um at a 2.7 um pitch to
  0.216 um at 1.08 um.
- The gate-level runs fail at time 0 on the top's RTL assertions, before
  any clock edge, from the seed 2 and all-ones starts. The top's distributed
  reset registers start at 1 there, so nothing disables the assertions.
  The partition's netlist takes no part, and the synthesized netlist fails
  alike. This stands in ``signoff/pending``.
- The second run wrote ``runs/signoff.csv`` with ``--record``.

Second sign-off
---------------

The second run (commit bcd25fa) ended ``SIGNOFF OPEN``, with gatesim as the
only open check.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - setup slack, SS (ps)
     - +86.1
     - +85.5
   * - setup slack, FF (ps)
     - +194.8
     - +191.1
   * - hold slack, FF (ps)
     - +10.8
     - +14.8
   * - hold slack, SS (ps)
     - +13.2
     - +23.7
   * - static drop VDD / VSS (%)
     - 1.41 / 1.27
     - 0.46 / 0.43
   * - ports without a buffer
     - 7
     - 0
   * - router violations, DRC markers judged
     - 0, 0
     - 0, 0
   * - cell area (um2), placed cells
     - 935, 5,787
     - 960, 6,114
   * - signal wire (um)
     - 94,777
     - 95,535

The flow's own figures on extracted parasitics after routing were +9.5 ps
setup at SS and +14.9 ps hold at FF, against sign-off's +85.5 and +14.8.
The flow's setup figure is the ``mbist_mode`` path above, which sign-off
does not time. Hold at FF leaves about 5 ps beyond the 10 ps margin for
flat timing at the top.

Third sign-off
--------------

The third run (commit 738e454, with the bench holding the design's
assertions off until both resets have reached every flop) ended
``SIGNOFF PASS pfc_part: 27 passed``, with frozen, antenna, rebuilt,
levels, goals, faults and record not applicable. The layout was that of the
second run. Figures::

    setup_slack_ns=0.085498 hold_slack_ns=0.014817 cell_area_um2=959.68
    power_mw=37.262 wire_length_um=95535 timed_endpoints=10693

Gate-level runs passed from every start (24 of 24). The remaining mutant
survivors (14, 19, 26 and 99) change no port-level behaviour, as the bench
and mutant record explains.

Narrow memory straps
--------------------

The top's sign-off found 13,302 markers of the kit's M4 width rule inside
the four partition instances, on the M4 shapes (0.216 x 0.096 um) of the
vias under the partition's 0.216 um memory straps. The partition's own run
draws the memories' LEF pins over them and passes, while the top sees the
memories as empty cells. The straps now keep the narrow width of 0.12 um at
a 0.54 um pitch, as the top's own memory straps do. The fourth run (commit
360e1c9) ended ``SIGNOFF PASS pfc_part: 27
passed``.

.. list-table::
   :header-rows: 1

   * - Figure
     - 0.216 um at 1.08 um
     - 0.12 um at 0.54 um
   * - static drop (%)
     - 0.46
     - 0.41
   * - setup slack, SS (ps)
     - +85.5
     - +82.4
   * - hold slack (ps)
     - +14.8
     - +13.7
   * - cell area (um2)
     - 960
     - 952

Scan
----

``make scan-pfc_part`` shifted a random pattern through each chain with
``scan_en`` and ``test_mode`` high. Every chain returned it after exactly
its length: 347, 347, 347 and 346 flops. With
``SCAN_CHAINS_pfc_part=tests/cases/scan_chains_long.rpt``, which gives
chain 2 one flop more, the run ended ``chain 2: length 347, expected 348``
and make failed.

Views
-----

The Liberty views were written one corner a session. The clock to output of
``res_lkp_hit`` is 313 to 689 ps in the SS view and 165 to 330 ps in the FF
view, so the fast view does not carry the slow corner's arcs. The abstract
closes M1 to M6 over the die and keeps the signal pins on M3 and M5 and the
supply pins on M6.

Not checked
-----------

- Flat timing of the top with this layout, and the views against it.
- The memories' timing rests on typical-only views and is an estimate, and
  so is the drop, which takes the memory power from Liberty and the limits.
- DRC ran on 36 of the 144 windows of 10 um. The memories have no layout
  and were taken as black boxes by DRC and LVS.
- The scan run is a zero-delay simulation and checks the chain order only.
