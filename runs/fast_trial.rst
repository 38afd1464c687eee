Trial of the 1.125 GHz grade
============================

We built both levels of the grade at 888 ps with release 1.0's floorplan and
settings, from release 1.1's patched sources, with
``make GRADE=fast route-pfc_part views-pfc_part gds-pfc_part route-pfc_top
gds-pfc_top`` from an empty build folder (2 min 28 s). The worst paths of
each class were then read with the sign-off mode SDCs of the grade
(``constraints/LEVEL_fast/func.sdc``, ``mbist.sdc`` and ``shift.sdc``) on the
routed and extracted layouts, one corner a session, besides ``make GRADE=fast
flat budgets readpath``.

Synthesis without constraints
-----------------------------

The first build (commit 79fd178) synthesized both levels of the grade with
no clock at all. The grade's SDC sources its level's own files from the
folder beside it, and synthesis lets an SDC read only below its own folder
and the folders it is given, so every ``source`` of ``clocks.sdc``,
``drivers.sdc`` and ``ports.sdc`` failed with a warning only::

  Warning: [SDC-002] constraints/pfc_part_fast/flow.sdc:2: couldn't read
    "constraints/pfc_part_fast/../pfc_part/clocks.sdc": no such file in the
    folders that may be read
  Note: [FLOW-040] 4112 cells, 1387 of them registers, area 6250.3; no path
    is timed, so the design is built for area

The layout stages read the same SDC without that limit, so they were timed,
but the netlists they started from were built for area. Synthesis now opens
the constraints folder as well. Its log then reads ``the clock of 888 ps is
missed by 5 ps`` at both levels, and the top shrinks from 20,242 to 19,348
cells. Release 1.0's and 1.1's SDC files source nothing outside their own
folder, so their synthesis is unchanged. Rebuilt from an empty folder with
``make route-pfc_part views-pfc_part gds-pfc_part route-pfc_top gds-pfc_top
eco`` (4 min 54 s), the final DEFs of ``pfc_part``, ``pfc_top`` and the
patched top keep their md5 sums (3410553371ba8deb, dd9ccb1766eddf2d and
edf64b7ce922199d).

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - Untimed synthesis (79fd178)
     - Timed synthesis
   * - partition, detailed placement, flow SDC, SS
     - -40.4 (``mbist_mode``)
     - -39.4 (``mbist_mode``)
   * - partition, global route, SS setup
     - -65.5 (``mbist_mode``)
     - -67.2 (``mbist_mode``)
   * - top, detailed placement, SS
     - +41.9 (``evict_ready``)
     - -8.8 (``evict_ready``)
   * - top, global route, SS setup
     - -23.9 (``scan_in[9]`` into ``u_part2``)
     - -11.0 (``ins_key[85]``)
   * - top, routed, SS setup / FF hold
     - +21.4 / -3.9
     - +15.0 / +7.4
   * - flat, SS setup (func, mbist)
     - +18.9
     - +16.2
   * - flat, FF hold (shift)
     - -3.9
     - +7.4

The timed netlist does not close more at placement, but it is the netlist
that release 1.0's flow starts from, so every figure below is on it.

Worst paths by class
--------------------

Slacks in ps, setup at SS and hold at FF, on the routed layouts with the
sign-off mode SDCs. ``func`` and ``mbist`` give the same figures, but for the
memory inputs. Partition figures are read on the partition alone, top
figures flat.

.. list-table::
   :header-rows: 1

   * - Class
     - Setup, SS
     - Worst setup path
     - Hold, FF
     - Worst hold path
   * - partition, register to register
     - +60.1
     - ``ins_set[2]`` to ``u_victim.res_ins_key[13]``
     - +9.9
     - ``u_victim.res_ins_key[101]`` to a scan input
   * - partition, inputs
     - +27.1
     - ``op_ins_valid`` to the insert clock gate's enable
     - +8.9
     - ``op_lkp_key[65]`` to ``lkp_key[65]``
   * - partition, outputs
     - +45.8
     - ``u_victim.res_ins_key[6]`` to ``res_ins_key[6]``
     - +30.5
     - ``lkp_key[71]`` to ``scan_out[3]``
   * - top, register to register
     - +16.2
     - ``u_stash.occupied[61]`` to ``u_stash.free_slot[0]``
     - +7.4
     - ``u_evict_queue.u_output.storage[2][21]`` to a scan input
   * - top, ring crossings (bound 888)
     - +17.2
     - ``u_ctrl.u_ring_node.data[2]`` to ``access_data[2]``
     - not timed
     - hold cut in ``func`` and ``mbist``
   * - top, port paths
     - +18.8 in, +49.0 out
     - ``evict_ready`` to ``u_evict_queue.u_output.out_data[27]``;
       ``out_data[74]`` to ``evict_key[74]``
     - +14.8
     - ``lkp_req_key[56]`` to ``u_lookup_ingress.skid_key[56]``
   * - spine, flat
     - +145.0
     - ``u_dispatch.op_lkp_key[41]`` to ``u_part3/lkp_key[41]``
     - +78.3
     - ``u_ctrl.u_mbist_ctrl.bist_addr[3]`` to ``u_part1/bist_addr_q[3]``
   * - spine, budgets
     - +27.9 margin
     - ``scan_in[*]`` of ``u_part2``; ``op_lkp_key[*]`` of ``u_part3`` +56.9
     - +5.4 margin
     - ``res_ins_key[*]`` output hold, every instance
   * - memory read data to flops
     - +426.7
     - eviction queue ``rdata_out[35]`` to ``read_data[35]``
     - +161.8
     - ``u_part0`` way 1 ``rd_out[75]`` to ``read_data[75]``
   * - memory inputs, ``func``
     - +31.3
     - ``u_stash.state[1]`` to the eviction queue's ``wdata_in[1]``
     - +22.0
     - ``u_stash.u_mem.read_data[90]`` to the eviction queue's ``wdata_in[26]``
   * - memory inputs, ``mbist``
     - +138.1
     - ``u_evict_queue.u_mem.bist_addr_q[0]`` to ``wdata_in[1]``
     - +16.9
     - ``bist_valid_q`` to a way memory's ``ce_in``

Every memory's read data lands on flop D pins alone (``make GRADE=fast
readpath``: 558 read data pins in the partition and 256 in the top, no
fault). Flat timing passes in all three modes (``make GRADE=fast flat``), and
every port budget holds at both corners (``make GRADE=fast budgets``). Scan
shift stays at 10 ns and has over 5.3 ns of setup slack.

The flow's own SDC fails only in the partition, by -67.2 ps at global route
and -55.0 ps routed. Every failing path starts at ``mbist_mode`` (600 ps input
budget) and ends at a memory pin through the collar mux. No sign-off mode
times it, because ``mbist_mode`` is held by case analysis in ``func`` and
``mbist`` and ``shift`` runs at 10 ns, but the repair spends its effort
there.

Planned fixes
-------------

- Partition, registers: the victim select compares ``compare_key`` in a
  chain of OR4 and OR5 gates into ``u_victim.chosen``. We let repair use
  SLVT on that chain, within the 25% share.
- Partition, inputs and outputs: the insert clock gate takes ``op_ins_valid``
  at a clock pin that is earlier than the register mean, and
  ``u_victim.res_ins_*`` lie away from the pin edge. We place both at the pin
  edge in the grade's partition settings.
- Test pins: ``mbist_mode`` fans out to every collar, which does not fit in
  the 288 ps that a 600 ps budget leaves. The grade's partition budget for
  the static test pins drops to 500 ps, with the top's own assumption for
  them lowered from 250 to 150 ps, as derived in the timing constraints note
  (section "The 1.125 GHz grade").
- Top, registers: the stash's free-slot search over 64 entries. We let
  repair use SLVT there and keep the stash logic beside its memories.
- Ring crossings: the bound is one period. The handshake's field registers
  are placed next to the ring node.
- Top ports: ``evict_ready`` and ``lkp_rsp_ready`` each enable over a hundred
  output registers. The eviction queue's output registers go beside the south
  pins, as the floorplan note plans for the grade, with a buffer tree for
  each ready.
- Spine: flat setup is ample. The tight budget margins are the scan and
  configuration inputs, whose split moves with the test pins above, and the
  output hold of ``res_ins_key`` (+5.4 ps at FF), which the top's flow must
  time from the same reference as sign-off from the tree on.
- Memory inputs: the stash's record into the eviction queue's write data.
  The record mux is placed beside the queue's memories in the top core.

Not run
-------

No sign-off run was made on these layouts, and no power or drop was
measured. The power and drop of the grade are scaled from release 1.1 in
the specification (section "The 1.125 GHz grade"). The class figures were
read with a session script that is not in the repository, built on
``signoff/flat/load.tcl``: it reports ``find_timing_paths -sort_by_slack``
per class (``-from``/``-to`` the registers of each level, the ports, the
partition pins, and the memory instances and their input pins). The
figures rest on the typical-only memory views, so those that touch a
memory are estimates.
