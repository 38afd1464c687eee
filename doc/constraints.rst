Pangani-FC timing constraints
=============================

Pangani-FC runs on two clocks, ``clk`` at 941 ps for the cache and
``ring_clk`` at 8 ns for the register ring, and is timed in the three modes of
the specification's Modes section. Each level has its own set of SDC files in
``constraints/pfc_part`` and ``constraints/pfc_top``, in picoseconds and
femtofarads. A mode file sets the periods, sources the shared pieces in a
fixed order and adds its case analysis before the port delays, because the
port delays are measured from the clock arrival that the case analysis
shapes.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``clocks.sdc``
     - clocks, uncertainty (28 ps setup, 8 ps hold), 5% derates on cells and
       nets, 10% on the typical-only memory views
   * - ``drivers.sdc``
     - ``BUFx2_ASAP7_75t_R`` on every input, clocks included, and 4 fF on
       every output
   * - ``ports.sdc``
     - input and output delays by interface, from the mean clock arrival at
       the level's registers
   * - ``crossings.sdc``, ``crossing_hold.sdc``
     - the bounded ring and reset crossings of the top, and their hold cuts
   * - ``func.sdc``, ``mbist.sdc``, ``shift.sdc``
     - the sign-off modes
   * - ``flow.sdc``
     - the one SDC that placement, clock tree and repair use
   * - ``views.sdc``
     - the partition's timing views, written without port drivers

The flow SDC times ``func`` and ``mbist`` at once by leaving ``scan_en``,
``test_mode`` and ``mbist_mode`` free. A clock gate whose test enable is held
high passes no edge in the timer, so holding ``test_mode`` would leave the
gated registers unrepaired. The flow SDC also keeps hold timed on the ring
crossings. Both clocks rise at time zero, so the timer checks those paths on
the same edge, which is the check that ``shift`` makes with both clocks from
the tester.

Partition port budgets
----------------------

Every partition port is registered at the pin edge, and the top registers
both ends of the spine, so each budget splits one cycle between a short path
inside the partition and the spine wire in the top. We estimate the paths at
the slow corner (0.63 V, 100 C) from the kit's Liberty:

- clock to output of ``DFFHQNx2``: 71 ps, setup of ``DFFHQNx1``: 28 ps,
  one ``BUFx4`` stage: 36 ps;
- a buffered wire with ``BUFx12f`` every 150 um: 0.69 ps/um on M4 and M5 and
  0.54 ps/um on M6, with the platform's layer resistance and capacitance;
- the farthest partition pin lies about 300 um along the spine from the
  dispatch register and from the merge input register, which gives 207 ps on
  M4 and M5.

Each share below includes the 5% late derate, and 28 ps of uncertainty comes
off the 941 ps cycle.

.. list-table::
   :header-rows: 1

   * - Path
     - Top share
     - Partition share
     - Budget
     - Spare (top, partition)
   * - dispatch and control registers to ``op_*``, ``cfg_*``, ``bist_*`` inputs
     - 330 ps (register, fan-out buffer, 300 um)
     - 67 ps (pin buffer, setup)
     - 600 ps input delay
     - 270 ps, 246 ps
   * - ``res_*`` and ``bist_fail`` outputs to the merge input register
     - 247 ps (300 um, setup)
     - 112 ps (register, pin buffer)
     - 600 ps output delay
     - 353 ps, 201 ps
   * - distributed core reset to ``rst_n``
     - 368 ps (register, two tree levels, 300 um)
     - 233 ps (four tree levels and their wire to 2,400 flops, setup)
     - 500 ps input delay
     - 132 ps, 180 ps
   * - top pins to ``scan_en``, ``test_mode``, ``mbist_mode``, ``scan_in``,
       and ``scan_out`` to top pins
     - 505 ps (250 ps pin budget, input buffer, 300 um)
     - 233 ps (scan enable tree as for the reset)
     - 600 ps input and output delay
     - 95 ps, 80 ps

The top keeps the larger spare on the data ports because its share carries
the estimate of the spine wire and the clock skew between the levels. The
reset gets 100 ps more inside the partition for its fan-out.

The minimum input delay is 20 ps on every partition input. The fastest top
path to a partition pin is a clock to output at the fast corner and one
buffer, 52 ps with the early derate, and we leave 30 ps of that for skew
between a top register and the partition's mean clock arrival. The minimum
output delay is 0. The partition's sign-off configuration holds these
budgets in every mode.

Top pins without a budget in the specification get 250 ps on their own
clock: the test pins and ``scan_in``/``scan_out`` (chain 25, the ring node's,
on ``ring_clk``) in every mode, and both reset pins in ``shift``.

Exceptions
----------

There is no false or multicycle path inside ``clk`` in any mode, and the
partition has no exception at all beyond its case analysis.

.. list-table::
   :header-rows: 1

   * - Exception
     - Modes
     - Paths
     - Reason
   * - ``set_case_analysis`` on ``scan_en``, ``test_mode``, ``mbist_mode``
     - ``func``, ``mbist``, ``shift``
     - the test pins of both levels
     - selects the mode's values from the specification's Modes section
   * - ``set_max_delay 941 -ignore_clock_latency``
     - ``func``, ``mbist``, flow
     - ring node request toggle, write flag, address and data to the core
       handshake's first synchronizer stage and field registers
     - asynchronous clocks; one core period leaves three of the four core
       cycles between the toggle's first stage and the capture of the fields
   * - ``set_max_delay 941 -ignore_clock_latency``
     - ``func``, ``mbist``, flow
     - core acknowledge toggle, error flag and read data to the ring node's
       first synchronizer stage, error bit and data register
     - asynchronous clocks; nearly four ring cycles of margin remain
   * - ``set_max_delay 941 -ignore_clock_latency``
     - ``func``, ``mbist``, flow
     - ``rst_n`` and ``ring_rst_n`` to the first stages of the four reset
       synchronizers
     - asynchronous pins; the bound keeps the two domains' captures of one
       reset edge well inside the margin of the four-stage handshake
   * - ``set_false_path -hold`` on the same three groups
     - ``func``, ``mbist``
     - as above
     - no fixed edge exists between the clocks, and the synchronizers absorb
       a capture one cycle late

``shift`` has no exception but its case analysis. The resets are timed there
as ordinary inputs, since the tester drives them with its clock.

Checks
------

The early sign-off run passes ``sdc``, ``constrained`` and ``exceptions`` in
all three modes at both levels, on synthesized netlists of the current RTL,
with the top also read against a Liberty view written from the partition's
netlist with ``views.sdc``. The partition passes them on its placed layout
too. The crossing entries of the top's sign-off configuration pass in all
three modes on a flat netlist of the current RTL, before scan insertion.

On the routed layouts of release 1.0 (commit 5376f82) the whole sign-off
passes every mode at both levels, with the crossings and ``shift`` on the
stitched chains and the port delays on the built tree. The project's own
checks add what it does not judge. ``make flat`` times both levels flat in
every mode at SS and FF, ``make budgets`` compares each instance's ports
with the partition SDC, and ``make mbist-exceptions`` finds no exception of
the ``mbist`` mode on ``clk`` to ``clk`` or through the BIST controller, a
collar or a memory. The top's six exceptions there are the crossing bounds
above.

The 1.125 GHz grade
-------------------

The grade runs ``clk`` at 888 ps and keeps ``ring_clk`` at 8 ns and scan
shift at 10 ns. Its SDC files in ``constraints/pfc_part_fast`` and
``constraints/pfc_top_fast`` set the period and source each level's own
files, so that nothing release 1.0 reads changes. The top's functional port
budgets keep their share of the cycle (359, 397 and 486 ps). Every
partition budget stays as at 941 ps, the test pins included (600 ps into
the partition, 250 ps at the top), because the sign-off configurations of
both grades ask for those figures.

With 28 ps of uncertainty, 860 ps of the cycle remain. The partition's share
keeps the estimates of the section "Partition port budgets", and its spare is
what is left of 860 ps.

.. list-table::
   :header-rows: 1

   * - Path
     - Partition share
     - Budget
     - Partition spare
   * - ``op_*``, ``cfg_*``, ``bist_*`` inputs
     - 67 ps
     - 600 ps input delay
     - 193 ps
   * - ``res_*`` and ``bist_fail`` outputs
     - 112 ps
     - 600 ps output delay
     - 148 ps
   * - ``rst_n``
     - 233 ps
     - 500 ps input delay
     - 127 ps
   * - ``scan_in``
     - 67 ps (pin buffer, setup)
     - 600 ps input delay
     - 193 ps
   * - ``scan_out``
     - 112 ps (register, pin buffer)
     - 600 ps output delay
     - 148 ps

The top's share is not estimated but measured, because at 888 ps its spare
is too small for an estimate. It counts from the partition's register mean,
so it holds the top's own path, the difference between the top's clock
arrival and the partition's, and the 5% late derate on the launch clock
(about 20 ps on a 400 ps tree at SS). The trial's layouts (runs record "Trial
of the 1.125 GHz grade") give:

.. list-table::
   :header-rows: 1

   * - Build
     - Top mean, partition mean at SS (late)
     - Latest input after the partition's mean
     - Spare
   * - release 1.0's settings
     - 448.6 ps, 405.8 to 407.9 ps
     - 590.6 ps (``u_part2`` ``scan_in``)
     - 28.0 ps
   * - packed straps
     - 417.3 ps, 416.0 ps
     - 592.1 ps (``u_part0`` ``scan_in``), 581.5 ps (``u_part3``
       ``op_lkp_key``)
     - 27.4 ps, 37.5 ps

The top's tree grew by about 40 ps over the partitions' at the first build,
and that skew alone took most of the spare. A spare of under 40 ps leaves
nothing to move from the top to the partition, so the split stays. Any
change to either level's tree must keep the top's mean within a few ps of
the partitions', which ``make GRADE=fast budgets`` shows for every
interface.

The flow's own SDC times ``mbist_mode`` single cycle to the collar muxes
and misses by -56.5 ps in the partition. No sign-off mode times these
paths, because each holds ``mbist_mode`` by case analysis, and the flow's
figure is watched rather than fixed by a budget.

Hold does not depend on the period. The minimum input delay stays 20 ps on
every partition input. The trial's last build met hold by +12.0 ps on the
worst partition input at FF and by +4.5 ps of budget margin on the output
hold of ``res_ins_key``.

The ready inputs enable many registers: ``evict_ready`` reaches 522
endpoints and ``lkp_rsp_ready`` 655. Their setup at SS (+3.2 and +9.0 ps) is
lost mostly to hold buffers that the flow's own port hold asks for and
sign-off does not need. Timing the port delays in the flow from the same
register mean as sign-off is the work of the flow's port view, and removes
that delay.

The crossing bounds become ``set_max_delay 888``, one core period as at
941 ps. Three core cycles, 2,664 ps, remain between the toggle's first
stage and the capture of the fields in the core, and nearly four ring cycles
on the way back. The bound is not met by wire and logic. At SS the worst
ring-to-core path takes 808.4 ps, of which 638.6 ps are hold buffers, with
58.0 ps to spare. They are there for the same-edge hold check of the flow
and of ``shift``, because the ring clock reaches the request toggle at 62 to
72 ps at FF and the core clock the first stage at 193 to 220 ps. A delay
cell is about three times slower at SS than at FF, so each picosecond that
the core's tree grows at FF costs about three of the bound at SS. The
ring clock's insertion is therefore a watched risk. The bound keeps one
period while the crossing's setup keeps 20 ps or more in the class report.
Below that, the ring clock gets an insertion delay close to the core's at
the ring node, so that the hold check needs no padding.

The rectangular derivative
--------------------------

The derivative keeps release 1.1's clocks, modes, port budgets and crossing
bounds, so its sign-off modes and hand-off views read ``constraints/pfc_top``
unchanged. Only the flow reads an SDC of its own,
``constraints/pfc_top_rect/flow.sdc``, which is release 1.1's flow SDC with
the grade's port view. From the clock tree on, the flow times each corner
as a mode of its own and counts every port delay from that corner's
reference register, as sign-off does.

Four settings of the derivative's flow make its timing follow sign-off's
where release 1.1's flow padded hold:

- Each partition budget is set on the instance's pins from the partition's
  tree latency behind its clock pin. In this top the partition's registers
  sit 197 ps (SS) and 107 ps (FF) behind the pin, measured flat on the first
  routed trial, against 230 and 125 ps on the partition alone, whose pin an
  ideal source drives. Each corner's mode takes its own latency for both
  checks. Release 1.1's flow took the fast corner's latency for the
  earliest arrival in every mode, so at SS it had the partitions' results
  arrive some 70 ps early.
- A gate's input pins on one net are timed one arc at a time, as sign-off
  times them. The layout tool's default switches them together, which read
  an AO32 or OA332 6 to 11 ps faster and padded input hold through it. The
  flat checks time them the same way.
- Hold repair pads only the ends that miss its 10 ps margin. By default it
  also pads ends that already meet it, and in the first trial it put some
  2,300 delay cells on such ends at global route, 240 ps of them on the
  worst output path (design review R1). The top went from 3,876 delay cells
  in the first trial to 589 in the closure build.
- The ring tree is delayed at its root to the core tree's insertion (see
  the top-level floorplan note), so the ring-to-core crossings need no hold
  delay in scan shift. The crossing bounds stay ``set_max_delay
  -ignore_clock_latency``, which the delay does not touch. The reset pins
  still need some (103 and 139 ps of delay cells on ``ring_rst_n`` and
  ``rst_n``), since each is timed against its own clock's reference
  register in shift while the synchronizers' first stages are clocked up to
  40 ps later.

``make GRADE=rect budgets`` checks the partition budgets in every instance
flat against the partition's own SDC, so a wrong latency here would show
there.
