Trial of the 1.125 GHz grade
============================

We built both levels of the grade at 888 ps from release 1.1's patched
sources, first with release 1.0's floorplan and settings, and then after each
change of the grade's own settings. Every build started from an empty build
folder with::

  make GRADE=fast route-pfc_part views-pfc_part gds-pfc_part route-pfc_top gds-pfc_top
  make GRADE=fast flat budgets
  make GRADE=fast path-classes

The class report reads the routed and extracted layouts with the grade's
sign-off mode SDCs, setup at SS and hold at FF, one session a level, mode
and corner. Partition classes are read on the partition alone, the others
flat. The report was added at ``bc49b7e``. For the first trial it was put on
top of ``e3ad16f`` without committing, which changes no file that the build
reads. Figures that touch a memory rest on its typical-only view and are
estimates.

.. list-table:: Builds
   :header-rows: 1

   * - Commit
     - Grade settings
     - ``pfc_part.def`` md5
     - ``pfc_top.def`` md5
     - Build time
   * - ``e3ad16f``
     - release 1.0's, with timed synthesis
     - 9a178c33a09e12c2
     - f17cc19a0ecec36e
     - 3 min 0 s
   * - ``1ac0b87``
     - insert capture registers at the insert pins (``62f5952``)
     - 9a178c33a09e12c2
     - 69544f583fe02eb2
     - 3 min 14 s
   * - ``bc49b7e``
     - partition straps packed to 2.7 um (``b1e47f2``)
     - d56bc08802a87529
     - b836ef597920782e
     - 2 min 59 s

Release 1.0's and 1.1's final DEFs came out of the same clone with their md5
sums (3410553371ba8deb, dd9ccb1766eddf2d and edf64b7ce922199d).

First trial
-----------

Synthesis of the grade first ran with no clock (``79fd178``), because the
grade's SDC sources its level's own files from the folder beside it, which
synthesis was not allowed to read. Since ``10d90db`` its log reads ``the
clock of 888 ps is missed by 5 ps`` at both levels. Release 1.0's settings
then gave these flow figures on the routed layouts:

.. list-table::
   :header-rows: 1

   * - Level, flow SDC
     - SS setup
     - FF hold
   * - partition
     - -55.0 ps (``mbist_mode`` to the collar muxes)
     - +9.9 ps
   * - top
     - -6.6 ps (``ins_key[73]``)
     - +11.1 ps

``make GRADE=fast flat`` failed in ``func`` and ``mbist`` at SS::

  func   SS     setup      -15.6       -29.6
  flat timing FAIL: setup in func at SS misses by 15.6 ps, setup in mbist at SS misses by 15.6 ps

The failing path runs from ``ins_key[73]`` to
``u_insert_ingress.head_key[73]`` against the 486 ps budget. The head
registers stood 130 to 175 um up the first channel, and the path carried a
152 ps delay cell. The partition's flow figure comes from paths that no
sign-off mode times, since ``mbist_mode`` is held in each of them.

Changes
-------

- ``62f5952`` places the insert capture registers (``head_key``,
  ``head_action``) in a region in the strip below the partitions at the
  insert pins. The insert inputs went from -15.6 to +14.9 ps, and flat
  timing passes.
- ``b1e47f2`` packs the partition's M5 and M6 straps from 5.4 to 2.7 um for
  the static drop. It moves every cell of the partition, so the top is built
  against new views.

Worst path of each class
------------------------

Slack in ps, setup at SS and hold at FF, from ``make GRADE=fast
path-classes``.

.. list-table::
   :header-rows: 1

   * - Class
     - ``e3ad16f``
     - ``1ac0b87``
     - ``bc49b7e``
     - Worst path at ``bc49b7e``
   * - partition, register to register
     - +60.1 / +9.9
     - +60.1 / +9.9
     - +72.7 / +9.6
     - ``ins_set[2]`` to ``u_victim.res_ins_key[55]``; a scan input
   * - partition, inputs
     - +27.1 / +8.9
     - +27.1 / +8.9
     - +22.7 / +12.0
     - ``op_ins_valid`` to the insert clock gate's enable
   * - partition, outputs
     - +45.8 / +30.5
     - +45.8 / +30.5
     - +38.4 / +29.2
     - ``u_victim.res_ins_key[41]`` to its pin
   * - top, register to register
     - +16.2 / +11.1
     - +19.7 / +15.6
     - +38.5 / +10.9
     - ``head_part[1]`` to ``u_insert_engine.context_key[1][91]``
   * - top, ring crossings (hold in ``shift``)
     - +17.2 / +19.0
     - +101.0 / +23.5
     - +58.0 / +11.3
     - ``u_ring_node.address[12]`` to ``access_address[12]``;
       ``ring_rst_n`` to its synchronizer
   * - top, lookup request inputs
     - +20.3 / +14.9
     - +21.6 / +22.2
     - +22.4 / +17.3
     - ``lkp_req_valid`` to ``u_lookup_ingress.ingress_key[22]``
   * - top, insert inputs
     - **-15.6** / +41.2
     - +14.9 / +21.2
     - +8.9 / +28.6
     - ``ins_valid`` to ``u_insert_ingress.head_key[84]``
   * - top, ready inputs
     - +3.4 / +53.3
     - +17.2 / +45.8
     - +3.2 / +55.5
     - ``evict_ready`` to ``u_evict_queue.u_output.out_data[88]``
   * - top, core outputs
     - +53.8 / +48.8
     - +6.1 / +70.1
     - +54.6 / +74.3
     - ``out_data[34]`` to ``evict_key[34]``
   * - top, ring ports
     - +3380.6 / +15.4
     - +3220.8 / +32.6
     - +3234.4 / +32.6
     - ``ring_in_data[2]`` to ``u_ring_node.data[2]`` (hold)
   * - spine, flat
     - +145.0 / +78.3
     - +105.5 / +93.3
     - +131.5 / +76.0
     - ``u_part0`` ``res_ins_outcome[0]`` to ``u_insert_engine``
   * - memory read data
     - +426.7 / +171.6
     - +356.8 / +171.6
     - +355.7 / +166.0
     - eviction queue ``rdata_out[13]`` to ``read_data[77]``
   * - memory inputs, ``func``
     - +30.8 / +22.0
     - +93.8 / +22.0
     - +103.7 / +22.6
     - ``u_stash.spill`` to the eviction queue's ``wdata_in[25]``
   * - memory inputs, ``mbist``
     - +138.1 / +16.9
     - +204.7 / +16.9
     - +59.7 / +28.2
     - ``bist_addr_q[0]`` to the eviction queue's ``wdata_in[24]``
   * - scan shift, flat
     - +5380.6 / +9.9
     - +5220.8 / +9.9
     - +5234.4 / +9.6
     - a partition's ``res_ins_key[70]`` to the next scan input (hold)

.. list-table:: Port budget margins, ``make GRADE=fast budgets``
   :header-rows: 1

   * - Commit
     - Worst input, SS
     - Worst output hold, FF
   * - ``e3ad16f``
     - +28.0 (``u_part2`` ``scan_in[*]``)
     - +5.4 (``u_part2`` ``res_ins_key[*]``)
   * - ``1ac0b87``
     - +9.7 (``u_part3`` ``op_lkp_key[*]``)
     - +4.5 (``u_part2`` ``res_ins_key[*]``)
   * - ``bc49b7e``
     - +27.4 (``u_part0`` ``scan_in[*]``), +37.5 (``u_part3``
       ``op_lkp_key[*]``)
     - +4.5 (``u_part1`` ``res_ins_key[*]``)

At ``bc49b7e`` flat timing passes in all three modes with +3.2 ps setup at SS
(``evict_ready``) and +9.6 ps hold at FF, and every port budget holds at both
corners. The flow's own top figures are +11.0 ps setup at SS and +10.9 ps hold
at FF. The partition's flow SDC still reads -56.5 ps at SS, on the
``mbist_mode`` paths.

Readings
--------

The thin classes at ``bc49b7e`` are the ready inputs (+3.2 ps), the insert
inputs (+8.9 ps), the partition's hold into scan inputs (+9.6 ps, which is
also flat shift hold) and the output hold of ``res_ins_key`` in the port
budgets (+4.5 ps). The ready paths now carry one small hold buffer each
(31.4 ps on ``evict_ready``, 34.0 ps on ``lkp_rsp_ready``), against 127.6 ps
that the design review read on the ``e3ad16f`` layout, whose DEF is the one
built here. ``evict_ready`` enables 522 endpoints and
``lkp_rsp_ready`` 655, counted as endpoints of timed paths from each pin.

The ring crossing's worst path holds 638.6 ps of hold buffers out of 808.4
ps at SS. The ring clock reaches the request toggle at 62 to 72 ps at FF,
and the core clock the first synchronizer stage at 193 to 220 ps, so the
same-edge hold check of the flow and of ``shift`` pads the path.

After the port view
-------------------

Main then took the flow's port view (``f03a601``), which times every port
from sign-off's reference from the tree on and changes both levels of the
grade. Built from empty at ``006efc7`` (main's ``f03a601`` with the commits
above) in 4 min 26 s, the final DEFs read ``dda98228454ce287``
(``pfc_part``) and ``446622b3f23e1f20`` (``pfc_top``). Flat timing fails::

  func   SS     setup      -20.9       -22.0
  flat timing FAIL: setup in func at SS misses by 20.9 ps, setup in mbist at SS misses by 20.9 ps

The failing path runs from ``u_stash.signature[51][9]`` to ``scan_out[16]``
against the top's 250 ps budget, which no class of the report held, so a
class for the top's scan outputs was added at ``add6391``. Its report
(``make GRADE=fast path-classes``) reads, in ps:

.. list-table::
   :header-rows: 1

   * - Class
     - Setup, SS
     - Hold, FF
     - Worst setup path
   * - top, scan outputs
     - **-20.9**
     - +37.4
     - ``u_stash.signature[51][9]`` to ``scan_out[16]``
   * - partition, outputs
     - **-14.2**
     - +55.9
     - ``g_way[3].u_mem.bist_fail`` to ``bist_fail[3]``
   * - top, core outputs
     - **-1.0**
     - +56.8
     - ``u_flush.mbist_q`` to ``evict_valid``
   * - top, ready inputs
     - +7.2
     - +53.4
     - ``evict_ready``
   * - top, ring crossings
     - +10.8
     - +20.8 (``shift``)
     - ``u_ring_node.address[8]`` to ``access_address[8]``
   * - top, insert inputs
     - +11.8
     - +12.9
     - ``ins_valid``
   * - top, register to register
     - +12.4
     - +12.5
     - ``head_key[89]`` to ``u_insert_engine.context_key[0][89]``
   * - scan shift, flat
     - +5243.9
     - +12.5
     -

Every other class keeps more than 17 ps. The port budgets hold at both
corners (worst +12.0 ps on ``u_part1`` ``scan_in[*]`` at SS, +5.0 ps on
``res_ins_key[*]`` hold at FF). These misses are the next work of the
grade. They were not diagnosed here.

Not run
-------

No full sign-off was run on these layouts. Release 1.0's and 1.1's DEFs were
checked before ``f03a601`` only. The partition's sign-off ``sdc``
check passed at ``bc49b7e`` (29 of 29), and the top's (30 of 30), both with
``--only sdc``. The partition's static drop after ``b1e47f2`` is the figure
of that commit's run, which was not repeated here. Scan shift simulation,
readpath, MBIST exceptions and the clock tree check were not run on these
builds. The clock arrivals and hold buffer sums above were read in a session
of their own on the ``bc49b7e`` build, which is not in the repository.
