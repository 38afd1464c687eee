Port paths in the flow and in sign-off
======================================

Sign-off counts every port delay from the clock arrival, at the corner that
it times, at the register nearest that corner's mean arrival, and times each
mode and corner in a session of its own. The layout flow read the same
constraint files after the tree, but timed its port paths up to 28 ps away
from sign-off. ``make port-paths-LEVEL`` (``flow/check/port_paths.tcl``)
now lists the ten worst port paths of a routed level at SS and FF, setup and
hold, as the finish stage times them, beside the worst slack of the same
start and end in any sign-off mode, and fails on a gap over 5 ps. Setup is
compared in the modes whose clocks have the flow's periods (``func`` and
``mbist``), hold in all three. Paths from ``scan_en`` and ``test_mode``, and
setup paths from ``mbist_mode``, are left out, since every compared mode
holds these pins by case analysis. The check takes 5 s on the partition and
17 s on the top.

Causes
------

Each cause was found by timing the same path both ways: in a layout tool
session set up as the finish stage, and in an OpenROAD session set up as
sign-off (one corner, the mode's SDC, the sign-off run's own SPEF), then
changing one thing at a time.

- **Outputs.** The layout tool's timer takes the reference pin of an output
  delay as a capture clock: its early arrival for setup and its late arrival
  for hold, with credit for the tree that it shares with the launching
  register. Sign-off takes that pin's launch arrival (late for setup, early
  for hold) and gives no credit. On release 1.0's partition, ``res_busy``
  read +92.1 ps of setup at SS in the flow and +117.1 in sign-off. The
  layout tool still read +95.1 with sign-off's SPEF, one corner and the
  ``func`` constraints, so the timer and not the session makes most of the
  gap. Hold of the same path read +131.7 against +148.1. This made every
  output path 14 to 28 ps worse in the flow.
- **Reference register.** The flow read its constraints before any
  parasitics were in place, and with both corners loaded the helper picks
  the register whose arrival is nearest the mean at both corners at once.
  It also counts the memories' clock pins among the sinks (1,392 against
  sign-off's 1,387 on the partition). The flow counted from
  ``bist_checker_q``, 2.3 ps below the mean at SS and 4.9 ps below it at FF,
  where sign-off took ``u_ref.read_data[35]`` at SS and
  ``u_lookup.action[1][18]`` at FF. Input hold at FF read up to 5.1 ps worse.
- **Extraction.** The flow's SPEF puts the clock arrivals 2 to 3 ps later
  than sign-off's and differs on some long nets. On the grade's top,
  ``ins_key[93]`` read +42.3 ps of hold at SS in the flow and +50.0 in
  sign-off. The layout tool read +49.5 with sign-off's SPEF, so the
  difference lies in the extraction of the net from the first buffer to the
  ingress logic, not in the port's driver or load.
- **Gates with joined inputs.** The layout tool times the inputs of a gate
  that carry one signal as switching together. An ``AO33x2`` driven on two
  pins by one inverter read 48.4 ps against sign-off's 44.2, which left
  ``op_flush`` to ``u_clear.address[0]`` 5.7 ps worse on the grade's first
  partition. Its option to time such inputs one at a time gave 44.5 ps. It
  is not set in the flow.
- **Partition budgets.** At the top, ``flow/pfc_top/constraints.tcl`` gives
  every partition output an input delay from the partition's budget (valid
  600 ps before the next edge), where sign-off reads the partition's timing
  view. Paths from a partition's ``scan_out`` straight to a top-level
  ``scan_out`` port therefore read 180 ps worse at SS and 270 to 340 ps worse
  at FF in the flow. This is the budget doing its job and was left as it is.

Case analysis of the test pins made no gap on any compared path. The hold
of ``mbist_mode`` into the memories' write data, which only ``shift`` times,
agreed within 0.4 ps.

Fix
---

The grade now times each corner as a mode of its own (``corner_modes`` in
the grade's settings). Each mode reads the flow SDC with its corner named,
and the stages from the tree on read it again once their parasitics are in
place: after the placement estimate in the tree stage, after global routing,
after a first extraction in the detailed-route stage, and after the final
SPEF in the finish stage and in the check. The grade's flow SDCs wrap the
port constraints in ``port_view.sdc``, which sets each delay with a
reference pin from the register nearest that corner's mean: an input
against its clock pin, an output as a plain number on the clock edge (the
budget less that register's late arrival for setup, or its early arrival for
hold). Release 1.0's and 1.1's flows read one mode as before, and their
final DEFs came out byte for byte (3410553371ba8deb, dd9ccb1766eddf2d,
edf64b7ce922199d) after the change.

Repair works on the same view, since it times both modes. The ECO stage's
setup repair at SS alone is off in the grade.

Results
-------

Commands, from a clone at the commit named, with sign-off runs of the same
layouts::

   make GRADE=fast route-pfc_part views-pfc_part gds-pfc_part route-pfc_top gds-pfc_top
   signoff run signoff/pfc_part_fast.toml --only timing -j 4 --out RUN_PART
   signoff run signoff/pfc_top_fast.toml --only timing -j 4 --out RUN_TOP
   make GRADE=fast port-paths-pfc_part PORT_PATHS_SIGNOFF=RUN_PART
   make GRADE=fast port-paths-pfc_top PORT_PATHS_SIGNOFF=RUN_TOP

.. list-table::
   :header-rows: 1

   * - Level and flow
     - Layout (DEF md5)
     - Largest gap (ps)
     - Paths over 5 ps
   * - release 1.0 partition, release run's sign-off
     - 3410553371ba8deb
     - 27.9 (outputs)
     - 19 of 40
   * - grade partition, commit ``79fd178``
     - 93cacc7c7d72a285
     - 27.9 (outputs)
     - 11 of 40
   * - grade top, commit ``79fd178``
     - as built then
     - 336 (partition ``scan_out``); 6.4 otherwise
     - 13 of 40
   * - grade partition, commit ``f3637d6``
     - b640a5c92a4265d7
     - 4.1
     - 0 of 40
   * - grade top, commit ``f3637d6``
     - cc434bf5d310f9d9
     - 284 (partition ``scan_out``); 7.6 otherwise
     - 12 of 40
   * - grade partition, release run of release 1.2 (``8db9416``)
     - dda98228454ce287
     - 6.2 (``mbist_mode`` hold into a collar, ``shift``)
     - 2 of 40
   * - grade top, release run of release 1.2 (``8db9416``)
     - cf173cbdee8e6c3b
     - 284.0 (partition ``scan_out``); 81.2 at SS (the same kind); 9.5
       otherwise
     - 17 of 40

The grade's first runs (``79fd178``) were synthesized without a clock,
which a later commit on main mended. The runs at ``f3637d6`` include that
fix, so the grade's layouts before and after differ in more than the port
view. The partition at ``b911e0f``, before that merge, also agreed within
3.4 ps.

At ``f3637d6`` the top's ten worst setup paths at SS (``evict_ready`` into
the eviction queue's output register) agree within 3 ps, and its hold at FF
within 0.6 ps. Two hold paths at SS (``ins_key[1]`` and ``ins_key[93]``,
5.0 and 7.6 ps) differ by the extraction, and the ten worst setup paths at
FF are the partitions' ``scan_out`` paths under the budget.

On the release run's layouts, which are the grade's final ones, the check
fails on both levels, and the requirement that the ten worst port paths of
each level agree within 5 ps is not met:

- Partition: 38 of 40 paths agree within 4.7 ps. Two hold paths at FF from
  ``mbist_mode`` into the address of a way memory's collar, timed in
  ``shift``, read 6.2 ps worse in the flow (+14.0 against +20.2 ps and
  +17.5 against +23.7 ps). With sign-off's own SPEF of each corner read in
  the check's session, the gap stays (6.6 ps), so it is not the
  extraction. Its cause was not traced further; the flow is the
  pessimistic side.
- Top: 23 of 40 agree within 5 ps, among them nine of the ten worst setup
  paths at SS (the ready inputs, within 2.0 ps). Eleven are a partition's
  ``scan_out`` to a top ``scan_out`` port, 81 ps (one at SS) and 235 to
  284 ps (the ten worst at FF) worse in the flow, because the top's flow
  times a partition output from its budget (cause "Partition budgets"
  above). Six are input hold paths that differ by 5.7 to 9.5 ps:
  ``lkp_req_key[94]`` and ``lkp_req_key[25]`` read worse in the flow
  (pessimistic), and ``ins_action[10]`` to ``ins_action[12]`` at FF read
  5.9 to 6.6 ps better in the flow (+19.5 against +13.0 ps), the flow's
  optimistic side. Sign-off meets all of them. The FF gaps are the
  extraction: the flow reads one SPEF for both corners, and with sign-off's
  SPEF of each corner read in the check's session instead, the ten worst
  hold paths at FF all agree within 5 ps. At SS the same session reads
  input hold 5.9 to 11.9 ps worse than sign-off (``lkp_req_key[94]``, and
  ``ins_valid`` into four ``head_key`` registers), the pessimistic side;
  that cause was not traced.

The experiment with sign-off's parasitics ran the check's script with its
``read_spef`` of the flow's SPEF replaced by ``read_spef -corner`` of
``parasitics/SS.spef`` and ``parasitics/FF.spef`` from each level's
sign-off run, at ``43a5545`` on the same layouts; the script change was not
kept.

The check ran with ``make GRADE=fast port-paths-pfc_part`` at ``8db9416``
and ``make GRADE=fast port-paths-pfc_top`` at ``82397fa``, whose change of
the check's layout comparison is the only difference (runs record
"Flow checks on bad inputs", section "Port paths against sign-off").

.. csv-table:: Grade partition, release run of release 1.2 (commit 8db9416)
   :header: "Corner", "Check", "Path", "Flow", "Sign-off", "Mode", "Gap"
   :widths: 6, 6, 58, 8, 8, 6, 8

   SS, setup, "``g_way[3].u_mem.bist_fail$_SDFF_PP0_ -> bist_fail[3]``", +5.1, +8.5, func, -3.4
   SS, setup, "``u_victim.res_ins_key[4]$_DFFE_PP_ -> res_ins_key[4]``", +12.9, +15.3, func, -2.3
   SS, setup, "``u_clear.busy$_SDFFE_PP1P_ -> res_busy``", +15.1, +17.9, func, -2.7
   SS, setup, "``u_lookup.res_lkp_hit$_DFF_P_ -> scan_out[1]``", +15.3, +17.8, func, -2.5
   SS, setup, "``u_victim.res_ins_key[55]$_DFFE_PP_ -> res_ins_key[55]``", +15.3, +17.6, func, -2.3
   SS, setup, "``g_way[2].u_mem.bist_fail$_SDFF_PP0_ -> bist_fail[2]``", +17.3, +21.9, func, -4.7
   SS, setup, "``u_victim.res_ins_key[63]$_DFFE_PP_ -> res_ins_key[63]``", +19.7, +21.1, func, -1.4
   SS, setup, "``u_victim.res_ins_action[10]$_DFFE_PP_ -> res_ins_action[10]``", +20.0, +24.3, func, -4.3
   SS, setup, "``u_victim.res_ins_action[7]$_DFFE_PP_ -> res_ins_action[7]``", +20.8, +24.2, func, -3.3
   SS, setup, "``u_lookup.res_lkp_action[14]$_DFF_P_ -> res_lkp_action[14]``", +21.2, +24.1, func, -2.9
   SS, hold, "``op_ins_key[94] -> ins_key[94]$_DFF_P_/D``", +28.7, +28.6, func, +0.1
   SS, hold, "``op_ins_key[8] -> ins_key[8]$_DFF_P_/D``", +29.2, +28.1, func, +1.1
   SS, hold, "``op_ins_key[80] -> ins_key[80]$_DFF_P_/D``", +29.3, +28.7, func, +0.6
   SS, hold, "``op_ins_key[32] -> ins_key[32]$_DFF_P_/D``", +29.5, +29.4, func, +0.1
   SS, hold, "``op_ins_key[51] -> ins_key[51]$_DFF_P_/D``", +29.6, +29.1, func, +0.5
   SS, hold, "``op_ins_key[77] -> ins_key[77]$_DFF_P_/D``", +29.7, +29.6, func, +0.0
   SS, hold, "``op_ins_key[85] -> ins_key[85]$_DFF_P_/D``", +30.0, +30.0, func, -0.0
   SS, hold, "``op_ins_key[52] -> ins_key[52]$_DFF_P_/D``", +30.0, +29.4, func, +0.6
   SS, hold, "``op_ins_key[87] -> ins_key[87]$_DFF_P_/D``", +30.1, +29.3, func, +0.8
   SS, hold, "``op_ins_key[29] -> ins_key[29]$_DFF_P_/D``", +30.6, +30.0, func, +0.6
   FF, setup, "``op_ins_valid -> u_ins_gate.u_icg/ENA``", +139.8, +140.9, func, -1.2
   FF, setup, "``u_lookup.res_lkp_hit$_DFF_P_ -> scan_out[1]``", +141.4, +142.6, func, -1.2
   FF, setup, "``u_victim.res_ins_action[10]$_DFFE_PP_ -> res_ins_action[10]``", +143.4, +145.1, func, -1.8
   FF, setup, "``u_victim.res_ins_key[55]$_DFFE_PP_ -> res_ins_key[55]``", +143.8, +144.8, func, -0.9
   FF, setup, "``u_victim.res_ins_action[7]$_DFFE_PP_ -> res_ins_action[7]``", +144.0, +145.2, func, -1.3
   FF, setup, "``g_way[3].u_mem.bist_fail$_SDFF_PP0_ -> bist_fail[3]``", +144.9, +146.5, func, -1.6
   FF, setup, "``u_victim.res_ins_key[4]$_DFFE_PP_ -> res_ins_key[4]``", +145.4, +146.1, func, -0.7
   FF, setup, "``u_victim.res_ins_action[3]$_DFFE_PP_ -> res_ins_action[3]``", +145.6, +147.2, func, -1.6
   FF, setup, "``u_victim.res_ins_key[63]$_DFFE_PP_ -> res_ins_key[63]``", +145.6, +144.3, func, +1.4
   FF, setup, "``u_clear.busy$_SDFFE_PP1P_ -> res_busy``", +145.9, +147.1, func, -1.2
   FF, hold, "``mbist_mode -> g_way[1].u_mem.u_macro/addr_in[5]``", +12.8, +15.0, shift, -2.2
   FF, hold, "``mbist_mode -> g_way[1].u_mem.u_macro/addr_in[7]``", +14.0, +20.2, shift, -6.2 *
   FF, hold, "``mbist_mode -> g_way[3].u_mem.u_macro/addr_in[5]``", +16.8, +19.1, shift, -2.3
   FF, hold, "``mbist_mode -> g_way[1].u_mem.u_macro/wd_in[126]``", +17.3, +16.3, shift, +1.1
   FF, hold, "``mbist_mode -> g_way[3].u_mem.u_macro/addr_in[7]``", +17.5, +23.7, shift, -6.2 *
   FF, hold, "``op_lkp_key[47] -> lkp_key[47]$_DFF_P_/D``", +19.2, +19.0, func, +0.2
   FF, hold, "``op_lkp_key[48] -> lkp_key[48]$_DFF_P_/D``", +19.6, +19.4, func, +0.2
   FF, hold, "``op_lkp_key[77] -> lkp_key[77]$_DFF_P_/D``", +19.8, +19.7, func, +0.1
   FF, hold, "``op_lkp_key[56] -> lkp_key[56]$_DFF_P_/D``", +19.8, +19.0, func, +0.8
   FF, hold, "``op_lkp_key[100] -> lkp_key[100]$_DFF_P_/D``", +19.9, +19.2, func, +0.7

.. csv-table:: Grade top, release run of release 1.2 (commit 8db9416, check at 82397fa)
   :header: "Corner", "Check", "Path", "Flow", "Sign-off", "Mode", "Gap"
   :widths: 6, 6, 58, 8, 8, 6, 8

   SS, setup, "``u_part1 -> scan_out[6]``", +11.0, +92.2, func, -81.2 *
   SS, setup, "``lkp_rsp_ready -> u_merge.u_queue.out_data[32]$_SDFFE_PP0P_/D``", +11.1, +12.7, func, -1.6
   SS, setup, "``lkp_rsp_ready -> u_merge.u_queue.out_data[25]$_SDFFE_PP0P_/D``", +11.1, +12.8, func, -1.7
   SS, setup, "``lkp_rsp_ready -> u_merge.u_queue.out_data[9]$_SDFFE_PP0P_/D``", +11.2, +12.3, func, -1.1
   SS, setup, "``lkp_rsp_ready -> u_merge.u_queue.out_data[39]$_SDFFE_PP0P_/D``", +11.3, +13.2, func, -1.9
   SS, setup, "``evict_ready -> u_evict_queue.u_output.out_data[94]$_SDFFE_PP0P_/D``", +11.4, +12.5, func, -1.1
   SS, setup, "``evict_ready -> u_evict_queue.u_output.out_data[64]$_SDFFE_PP0P_/D``", +11.4, +12.2, func, -0.8
   SS, setup, "``evict_ready -> u_evict_queue.u_output.storage[2][30]$_DFFE_PP_/D``", +11.5, +13.5, func, -2.0
   SS, setup, "``evict_ready -> u_evict_queue.u_output.storage[1][108]$_DFFE_PP_/D``", +11.5, +12.9, func, -1.4
   SS, setup, "``evict_ready -> u_evict_queue.pending[1]$_SDFF_PP0_/D``", +11.9, +11.9, func, -0.1
   SS, hold, "``lkp_req_key[94] -> u_lookup_ingress.ingress_key[94]$_DFFE_PP_/D``", +51.9, +61.4, func, -9.5 *
   SS, hold, "``lkp_req_key[20] -> u_lookup_ingress.ingress_key[20]$_DFFE_PP_/D``", +53.5, +51.2, func, +2.3
   SS, hold, "``lkp_req_key[8] -> u_lookup_ingress.ingress_key[8]$_DFFE_PP_/D``", +54.2, +50.3, func, +3.8
   SS, hold, "``lkp_req_key[60] -> u_lookup_ingress.ingress_key[60]$_DFFE_PP_/D``", +54.6, +52.2, func, +2.5
   SS, hold, "``lkp_req_key[59] -> u_lookup_ingress.ingress_key[59]$_DFFE_PP_/D``", +55.1, +55.2, func, -0.1
   SS, hold, "``lkp_req_key[97] -> u_lookup_ingress.ingress_key[97]$_DFFE_PP_/D``", +57.9, +56.0, func, +1.9
   SS, hold, "``lkp_req_key[4] -> u_lookup_ingress.ingress_key[4]$_DFFE_PP_/D``", +59.1, +58.8, func, +0.4
   SS, hold, "``lkp_req_key[5] -> u_lookup_ingress.ingress_key[5]$_DFFE_PP_/D``", +59.4, +56.3, func, +3.0
   SS, hold, "``lkp_req_valid -> u_ctrl.u_regs.lookup_event$_SDFF_PP0_/D``", +59.7, +58.2, func, +1.4
   SS, hold, "``lkp_req_key[36] -> u_lookup_ingress.ingress_key[36]$_DFFE_PP_/D``", +60.1, +58.6, func, +1.5
   FF, setup, "``u_part3 -> scan_out[13]``", +62.5, +297.1, func, -234.5 *
   FF, setup, "``u_part3 -> scan_out[14]``", +67.8, +339.3, func, -271.5 *
   FF, setup, "``u_part3 -> scan_out[12]``", +71.3, +318.0, func, -246.8 *
   FF, setup, "``u_part1 -> scan_out[6]``", +77.6, +360.0, func, -282.4 *
   FF, setup, "``u_part1 -> scan_out[4]``", +82.3, +366.3, func, -284.0 *
   FF, setup, "``u_part2 -> scan_out[10]``", +85.1, +358.6, func, -273.5 *
   FF, setup, "``u_part2 -> scan_out[8]``", +87.4, +365.1, func, -277.7 *
   FF, setup, "``u_part0 -> scan_out[1]``", +89.9, +348.9, func, -259.0 *
   FF, setup, "``u_part1 -> scan_out[7]``", +90.3, +361.0, func, -270.7 *
   FF, setup, "``u_part0 -> scan_out[0]``", +90.4, +362.4, func, -272.0 *
   FF, hold, "``ins_action[11] -> u_insert_ingress.head_action[11]$_DFFE_PP_/D``", +19.5, +13.0, func, +6.5 *
   FF, hold, "``ins_action[12] -> u_insert_ingress.head_action[12]$_DFFE_PP_/D``", +19.9, +14.0, func, +5.9 *
   FF, hold, "``ins_action[10] -> u_insert_ingress.head_action[10]$_DFFE_PP_/D``", +20.6, +14.1, func, +6.6 *
   FF, hold, "``lkp_req_key[94] -> u_lookup_ingress.ingress_key[94]$_DFFE_PP_/D``", +21.1, +26.7, func, -5.7 *
   FF, hold, "``lkp_req_key[53] -> u_lookup_ingress.ingress_key[53]$_DFFE_PP_/D``", +21.1, +20.1, func, +1.0
   FF, hold, "``lkp_req_key[53] -> u_lookup_ingress.skid_key[53]$_DFFE_PP_/D``", +21.1, +20.4, func, +0.7
   FF, hold, "``lkp_req_key[56] -> u_lookup_ingress.skid_key[56]$_DFFE_PP_/D``", +21.2, +20.4, func, +0.8
   FF, hold, "``lkp_req_key[25] -> u_lookup_ingress.skid_key[25]$_DFFE_PP_/D``", +21.3, +27.7, func, -6.4 *
   FF, hold, "``lkp_req_key[49] -> u_lookup_ingress.skid_key[49]$_DFFE_PP_/D``", +21.5, +20.7, func, +0.8
   FF, hold, "``lkp_req_key[49] -> u_lookup_ingress.ingress_key[49]$_DFFE_PP_/D``", +21.5, +20.8, func, +0.8

Figures below are in ps: flow slack, sign-off slack, the mode that gave the
worst sign-off slack and the gap (flow less sign-off). A star marks a gap
over 5 ps.

.. csv-table:: Release 1.0 partition (check at commit ce3e967)
   :header: "Corner", "Check", "Path", "Flow", "Sign-off", "Mode", "Gap"
   :widths: 6, 6, 58, 8, 8, 6, 8

   SS, setup, "``op_ins_valid -> u_ins_gate.u_icg/ENA``", +83.3, +83.1, func, +0.3
   SS, setup, "``op_flush -> u_clear.busy$_SDFFE_PP1P_/D``", +88.2, +87.8, func, +0.5
   SS, setup, "``u_clear.busy$_SDFFE_PP1P_ -> res_busy``", +92.1, +117.1, func, -25.0 *
   SS, setup, "``u_victim.res_ins_key[42]$_DFFE_PP_ -> res_ins_key[42]``", +94.9, +119.9, func, -25.1 *
   SS, setup, "``u_lookup.res_lkp_action[15]$_DFF_P_ -> res_lkp_action[15]``", +98.4, +123.6, func, -25.2 *
   SS, setup, "``u_victim.res_ins_valid$_SDFF_PP0_ -> res_ins_valid``", +102.4, +127.7, func, -25.3 *
   SS, setup, "``u_lookup.res_lkp_action[12]$_DFF_P_ -> res_lkp_action[12]``", +104.6, +129.3, func, -24.7 *
   SS, setup, "``u_victim.res_ins_key[31]$_DFFE_PP_ -> res_ins_key[31]``", +105.3, +130.2, func, -24.9 *
   SS, setup, "``u_lookup.res_lkp_action[10]$_DFF_P_ -> res_lkp_action[10]``", +106.7, +133.2, func, -26.5 *
   SS, setup, "``u_victim.res_ins_action[15]$_DFFE_PP_ -> res_ins_action[15]``", +107.2, +131.8, func, -24.6 *
   SS, hold, "``op_lkp_key[61] -> lkp_key[61]$_DFF_P_/D``", +15.6, +17.7, func, -2.2
   SS, hold, "``op_lkp_key[67] -> lkp_key[67]$_DFF_P_/D``", +19.1, +21.4, func, -2.3
   SS, hold, "``bist_write -> bist_write_q$_DFF_P_/D``", +19.8, +21.8, func, -2.0
   SS, hold, "``op_lkp_key[8] -> lkp_key[8]$_DFF_P_/D``", +19.8, +21.3, func, -1.5
   SS, hold, "``op_lkp_key[60] -> lkp_key[60]$_DFF_P_/D``", +19.9, +21.6, func, -1.7
   SS, hold, "``bist_checker -> bist_checker_q$_DFF_P_/D``", +20.0, +21.5, func, -1.4
   SS, hold, "``bist_value -> bist_value_q$_DFF_P_/D``", +20.1, +22.3, func, -2.1
   SS, hold, "``op_lkp_key[87] -> lkp_key[87]$_DFF_P_/D``", +20.3, +21.9, func, -1.7
   SS, hold, "``op_lkp_key[62] -> lkp_key[62]$_DFF_P_/D``", +20.6, +21.8, func, -1.3
   SS, hold, "``op_lkp_key[65] -> lkp_key[65]$_DFF_P_/D``", +20.6, +21.8, func, -1.2
   FF, setup, "``u_victim.res_ins_key[42]$_DFFE_PP_ -> res_ins_key[42]``", +184.0, +200.2, func, -16.2 *
   FF, setup, "``u_victim.res_ins_key[43]$_DFFE_PP_ -> res_ins_key[43]``", +193.2, +209.1, func, -15.9 *
   FF, setup, "``op_flush -> u_clear.busy$_SDFFE_PP1P_/D``", +193.2, +189.1, func, +4.1
   FF, setup, "``u_victim.res_ins_key[56]$_DFFE_PP_ -> res_ins_key[56]``", +195.9, +212.2, func, -16.3 *
   FF, setup, "``u_victim.res_ins_key[38]$_DFFE_PP_ -> res_ins_key[38]``", +198.3, +214.5, func, -16.2 *
   FF, setup, "``u_victim.res_ins_key[55]$_DFFE_PP_ -> res_ins_key[55]``", +199.0, +215.0, func, -16.1 *
   FF, setup, "``u_victim.res_ins_key[40]$_DFFE_PP_ -> res_ins_key[40]``", +199.2, +215.6, func, -16.4 *
   FF, setup, "``op_ins_valid -> u_ins_gate.u_icg/ENA``", +199.7, +195.3, func, +4.4
   FF, setup, "``u_clear.busy$_SDFFE_PP1P_ -> res_busy``", +200.6, +217.2, func, -16.7 *
   FF, setup, "``u_victim.res_ins_key[53]$_DFFE_PP_ -> res_ins_key[53]``", +201.2, +217.2, func, -16.0 *
   FF, hold, "``op_lkp_key[61] -> lkp_key[61]$_DFF_P_/D``", +12.5, +17.4, func, -4.9
   FF, hold, "``op_lkp_key[67] -> lkp_key[67]$_DFF_P_/D``", +14.5, +19.6, func, -5.1 *
   FF, hold, "``bist_value -> bist_value_q$_DFF_P_/D``", +15.0, +20.0, func, -5.0 *
   FF, hold, "``op_lkp_key[60] -> lkp_key[60]$_DFF_P_/D``", +15.3, +20.0, func, -4.7
   FF, hold, "``bist_checker -> bist_checker_q$_DFF_P_/D``", +15.3, +20.2, func, -4.8
   FF, hold, "``op_lkp_key[8] -> lkp_key[8]$_DFF_P_/D``", +15.4, +20.2, func, -4.8
   FF, hold, "``op_lkp_key[65] -> lkp_key[65]$_DFF_P_/D``", +15.5, +20.3, func, -4.7
   FF, hold, "``bist_write -> bist_write_q$_DFF_P_/D``", +15.5, +20.5, func, -5.0 *
   FF, hold, "``op_lkp_key[87] -> lkp_key[87]$_DFF_P_/D``", +15.7, +20.5, func, -4.9
   FF, hold, "``op_lkp_key[84] -> lkp_key[84]$_DFF_P_/D``", +15.8, +20.2, func, -4.4

.. csv-table:: Grade partition before the fix (commit 79fd178)
   :header: "Corner", "Check", "Path", "Flow", "Sign-off", "Mode", "Gap"
   :widths: 6, 6, 58, 8, 8, 6, 8

   SS, setup, "``u_victim.res_ins_key[16]$_DFFE_PP_ -> res_ins_key[16]``", +24.7, +52.6, func, -27.9 *
   SS, setup, "``op_ins_valid -> u_ins_gate.u_icg/ENA``", +25.0, +28.0, func, -3.0
   SS, setup, "``op_flush -> u_clear.address[7]$_SDFFE_PP0P_/D``", +27.2, +30.8, func, -3.5
   SS, setup, "``op_flush -> u_clear.address[0]$_SDFFE_PP0P_/D``", +34.0, +39.6, func, -5.6 *
   SS, setup, "``u_victim.res_ins_key[14]$_DFFE_PP_ -> res_ins_key[14]``", +40.5, +68.1, func, -27.6 *
   SS, setup, "``u_clear.busy$_SDFFE_PP1P_ -> res_busy``", +42.8, +68.0, func, -25.2 *
   SS, setup, "``op_flush -> u_clear.address[5]$_SDFFE_PP0P_/D``", +44.9, +46.7, func, -1.7
   SS, setup, "``u_victim.res_ins_key[10]$_DFFE_PP_ -> res_ins_key[10]``", +45.7, +71.8, func, -26.1 *
   SS, setup, "``op_flush -> u_clear.address[3]$_SDFFE_PP0P_/D``", +47.0, +48.9, func, -1.9
   SS, setup, "``op_flush -> u_clear.address[4]$_SDFFE_PP0P_/D``", +47.5, +49.4, func, -1.9
   SS, hold, "``op_lkp_key[13] -> lkp_key[13]$_DFF_P_/D``", +15.8, +15.1, func, +0.6
   SS, hold, "``op_lkp_key[3] -> lkp_key[3]$_DFF_P_/D``", +17.5, +16.8, func, +0.7
   SS, hold, "``bist_checker -> bist_checker_q$_DFF_P_/D``", +18.0, +16.6, func, +1.3
   SS, hold, "``op_lkp_key[10] -> lkp_key[10]$_DFF_P_/D``", +18.8, +17.6, func, +1.2
   SS, hold, "``op_lkp_key[5] -> lkp_key[5]$_DFF_P_/D``", +20.4, +19.4, func, +0.9
   SS, hold, "``bist_addr[3] -> bist_addr_q[3]$_DFF_P_/D``", +21.2, +20.4, func, +0.9
   SS, hold, "``op_lkp_key[9] -> lkp_key[9]$_DFF_P_/D``", +21.4, +19.9, func, +1.5
   SS, hold, "``bist_addr[5] -> bist_addr_q[5]$_DFF_P_/D``", +22.0, +21.3, func, +0.7
   SS, hold, "``op_lkp_key[101] -> lkp_key[101]$_DFF_P_/D``", +22.0, +21.5, func, +0.5
   SS, hold, "``bist_addr[2] -> bist_addr_q[2]$_DFF_P_/D``", +22.3, +21.4, func, +0.8
   FF, setup, "``u_victim.res_ins_key[16]$_DFFE_PP_ -> res_ins_key[16]``", +133.5, +148.3, func, -14.9 *
   FF, setup, "``op_flush -> u_clear.address[7]$_SDFFE_PP0P_/D``", +140.6, +140.7, func, -0.1
   FF, setup, "``op_flush -> u_clear.address[0]$_SDFFE_PP0P_/D``", +140.6, +142.5, func, -1.8
   FF, setup, "``u_victim.res_ins_key[14]$_DFFE_PP_ -> res_ins_key[14]``", +141.8, +156.6, func, -14.7 *
   FF, setup, "``u_victim.res_ins_key[12]$_DFFE_PP_ -> res_ins_key[12]``", +144.1, +158.6, func, -14.5 *
   FF, setup, "``op_ins_valid -> u_ins_gate.u_icg/ENA``", +145.6, +145.6, func, +0.0
   FF, setup, "``u_victim.res_ins_key[13]$_DFFE_PP_ -> res_ins_key[13]``", +146.1, +160.5, func, -14.4 *
   FF, setup, "``u_victim.res_ins_key[10]$_DFFE_PP_ -> res_ins_key[10]``", +147.1, +160.7, func, -13.5 *
   FF, setup, "``op_flush -> u_clear.address[3]$_SDFFE_PP0P_/D``", +147.2, +146.7, func, +0.5
   FF, setup, "``u_clear.busy$_SDFFE_PP1P_ -> res_busy``", +147.2, +161.2, func, -13.9 *
   FF, hold, "``op_lkp_key[13] -> lkp_key[13]$_DFF_P_/D``", +12.6, +13.4, func, -0.8
   FF, hold, "``cfg_sweep_interval[1] -> u_sweep.interval[1]$_DFF_P_/D``", +12.9, +13.9, func, -1.0
   FF, hold, "``op_ins_key[73] -> ins_key[73]$_DFF_P_/D``", +13.6, +14.1, func, -0.5
   FF, hold, "``op_lkp_key[3] -> lkp_key[3]$_DFF_P_/D``", +13.7, +14.6, func, -1.0
   FF, hold, "``op_ins_key[82] -> ins_key[82]$_DFF_P_/D``", +13.8, +14.3, func, -0.6
   FF, hold, "``op_ins_key[100] -> ins_key[100]$_DFF_P_/D``", +13.8, +15.0, func, -1.1
   FF, hold, "``op_ins_key[69] -> ins_key[69]$_DFF_P_/D``", +13.9, +14.6, func, -0.7
   FF, hold, "``bist_addr[0] -> bist_addr_q[0]$_DFF_P_/D``", +14.0, +14.4, func, -0.4
   FF, hold, "``bist_checker -> bist_checker_q$_DFF_P_/D``", +14.2, +14.9, func, -0.7
   FF, hold, "``op_ins_key[68] -> ins_key[68]$_DFF_P_/D``", +14.2, +14.2, func, -0.0

.. csv-table:: Grade top before the fix (commit 79fd178)
   :header: "Corner", "Check", "Path", "Flow", "Sign-off", "Mode", "Gap"
   :widths: 6, 6, 58, 8, 8, 6, 8

   SS, setup, "``evict_ready -> u_evict_queue.u_output.out_data[79]$_SDFFE_PP0P_/D``", +21.8, +19.2, func, +2.6
   SS, setup, "``lkp_rsp_ready -> u_merge.u_queue.out_data[13]$_SDFFE_PP0P_/D``", +21.8, +22.9, func, -1.1
   SS, setup, "``evict_ready -> u_evict_queue.u_output.storage[1][24]$_DFFE_PP_/D``", +21.9, +20.0, func, +1.9
   SS, setup, "``evict_ready -> u_evict_queue.u_output.storage[0][90]$_DFFE_PP_/D``", +21.9, +19.0, func, +2.9
   SS, setup, "``evict_ready -> u_evict_queue.u_output.out_data[124]$_SDFFE_PP0P_/D``", +22.1, +19.1, func, +3.0
   SS, setup, "``lkp_rsp_ready -> u_merge.u_queue.out_data[17]$_SDFFE_PP0P_/D``", +22.5, +23.2, func, -0.6
   SS, setup, "``evict_ready -> u_evict_queue.u_output.storage[1][15]$_DFFE_PP_/D``", +22.6, +20.5, func, +2.1
   SS, setup, "``evict_ready -> u_evict_queue.u_output.storage[1][60]$_DFFE_PP_/D``", +22.6, +20.1, func, +2.5
   SS, setup, "``u_part2 -> scan_out[9]``", +22.7, +199.5, func, -176.9 *
   SS, setup, "``evict_ready -> u_evict_queue.u_output.out_data[73]$_SDFFE_PP0P_/D``", +22.8, +20.6, func, +2.2
   SS, hold, "``ins_key[69] -> u_insert_ingress.head_key[69]$_DFFE_PP_/D``", +34.2, +39.6, func, -5.4 *
   SS, hold, "``ins_key[84] -> u_insert_ingress.head_key[84]$_DFFE_PP_/D``", +42.1, +39.0, func, +3.1
   SS, hold, "``ins_key[41] -> u_insert_ingress.head_key[41]$_DFFE_PP_/D``", +42.4, +48.8, func, -6.4 *
   SS, hold, "``ins_key[6] -> u_insert_ingress.head_key[6]$_DFFE_PP_/D``", +42.7, +41.9, func, +0.8
   SS, hold, "``ins_key[99] -> u_insert_ingress.head_key[99]$_DFFE_PP_/D``", +43.0, +40.6, func, +2.3
   SS, hold, "``ring_in_data[7] -> u_ctrl.u_ring_node.data[7]$_DFFE_PP_/D``", +43.1, +41.9, func, +1.3
   SS, hold, "``ins_key[80] -> u_insert_ingress.head_key[80]$_DFFE_PP_/D``", +43.6, +43.4, func, +0.2
   SS, hold, "``ins_key[63] -> u_insert_ingress.head_key[63]$_DFFE_PP_/D``", +43.7, +41.8, func, +1.9
   SS, hold, "``ring_in_data[1] -> u_ctrl.u_ring_node.address[1]$_DFFE_PP_/D``", +44.2, +43.0, func, +1.2
   SS, hold, "``ring_in_data[3] -> u_ctrl.u_ring_node.data[3]$_DFFE_PP_/D``", +44.3, +43.1, func, +1.1
   FF, setup, "``u_part3 -> scan_out[13]``", +66.2, +397.4, func, -331.2 *
   FF, setup, "``u_part3 -> scan_out[12]``", +67.0, +389.5, func, -322.5 *
   FF, setup, "``u_part3 -> scan_out[14]``", +69.2, +400.2, func, -331.1 *
   FF, setup, "``u_part2 -> scan_out[9]``", +72.5, +401.5, func, -329.0 *
   FF, setup, "``u_part3 -> scan_out[15]``", +74.3, +381.7, func, -307.4 *
   FF, setup, "``u_part2 -> scan_out[11]``", +75.2, +397.5, func, -322.3 *
   FF, setup, "``u_part2 -> scan_out[10]``", +77.6, +402.4, func, -324.8 *
   FF, setup, "``u_part2 -> scan_out[8]``", +78.3, +414.6, func, -336.3 *
   FF, setup, "``u_part1 -> scan_out[6]``", +84.8, +419.4, func, -334.6 *
   FF, setup, "``u_part0 -> scan_out[2]``", +88.4, +424.2, func, -335.9 *
   FF, hold, "``ring_in_data[7] -> u_ctrl.u_ring_node.data[7]$_DFFE_PP_/D``", +13.3, +12.6, func, +0.7
   FF, hold, "``ring_in_data[10] -> u_ctrl.u_ring_node.data[10]$_DFFE_PP_/D``", +15.4, +14.6, func, +0.8
   FF, hold, "``ring_in_data[6] -> u_ctrl.u_ring_node.data[6]$_DFFE_PP_/D``", +15.5, +14.7, func, +0.8
   FF, hold, "``ring_in_data[3] -> u_ctrl.u_ring_node.data[3]$_DFFE_PP_/D``", +16.0, +15.5, func, +0.6
   FF, hold, "``ring_in_data[1] -> u_ctrl.u_ring_node.header[1]$_DFFE_PP_/D``", +16.2, +15.6, func, +0.6
   FF, hold, "``ring_in_data[1] -> u_ctrl.u_ring_node.address[1]$_DFFE_PP_/D``", +16.4, +15.8, func, +0.5
   FF, hold, "``ring_in_data[9] -> u_ctrl.u_ring_node.data[9]$_DFFE_PP_/D``", +16.6, +15.7, func, +0.9
   FF, hold, "``ring_in_data[6] -> u_ctrl.u_ring_node.header[6]$_DFFE_PP_/D``", +16.8, +16.3, func, +0.5
   FF, hold, "``ring_in_data[0] -> u_ctrl.u_ring_node.data[0]$_DFFE_PP_/D``", +16.8, +16.3, func, +0.6
   FF, hold, "``ring_in_data[14] -> u_ctrl.u_ring_node.data[14]$_DFFE_PP_/D``", +16.9, +16.0, func, +0.9

.. csv-table:: Grade partition after the fix (commit f3637d6)
   :header: "Corner", "Check", "Path", "Flow", "Sign-off", "Mode", "Gap"
   :widths: 6, 6, 58, 8, 8, 6, 8

   SS, setup, "``lkp_key[71]$_DFF_P_ -> scan_out[3]``", +10.5, +12.4, func, -2.0
   SS, setup, "``u_lookup.res_lkp_action[5]$_DFF_P_ -> res_lkp_action[5]``", +11.1, +12.8, func, -1.7
   SS, setup, "``g_way[0].u_mem.bist_fail$_SDFF_PP0_ -> bist_fail[0]``", +11.5, +11.3, func, +0.2
   SS, setup, "``u_lookup.res_lkp_valid$_SDFF_PP0_ -> res_lkp_valid``", +17.1, +18.5, func, -1.4
   SS, setup, "``u_victim.res_ins_key[67]$_DFFE_PP_ -> res_ins_key[67]``", +19.4, +20.6, func, -1.1
   SS, setup, "``u_lookup.res_lkp_hit$_DFF_P_ -> res_lkp_hit``", +19.7, +22.8, func, -3.1
   SS, setup, "``lkp_key[65]$_DFF_P_ -> scan_out[2]``", +20.6, +22.2, func, -1.6
   SS, setup, "``u_victim.res_ins_key[55]$_DFFE_PP_ -> res_ins_key[55]``", +20.7, +23.2, func, -2.5
   SS, setup, "``u_victim.res_ins_key[82]$_DFFE_PP_ -> res_ins_key[82]``", +20.8, +16.6, func, +4.1
   SS, setup, "``u_victim.res_ins_key[103]$_DFFE_PP_ -> res_ins_key[103]``", +21.4, +18.7, func, +2.7
   SS, hold, "``op_ins_key[95] -> ins_key[95]$_DFF_P_/D``", +8.9, +9.1, func, -0.2
   SS, hold, "``op_ins_key[52] -> ins_key[52]$_DFF_P_/D``", +10.0, +10.0, func, -0.0
   SS, hold, "``op_ins_key[90] -> ins_key[90]$_DFF_P_/D``", +10.3, +10.9, func, -0.6
   SS, hold, "``op_ins_key[8] -> ins_key[8]$_DFF_P_/D``", +10.4, +10.4, func, +0.0
   SS, hold, "``op_lkp_set[6] -> lkp_set[6]$_DFF_P_/D``", +10.5, +12.2, func, -1.7
   SS, hold, "``bist_addr[1] -> bist_addr_q[1]$_DFF_P_/D``", +10.6, +12.6, func, -1.9
   SS, hold, "``op_ins_key[97] -> ins_key[97]$_DFF_P_/D``", +10.7, +10.9, func, -0.2
   SS, hold, "``op_ins_key[98] -> ins_key[98]$_DFF_P_/D``", +11.0, +10.9, func, +0.1
   SS, hold, "``op_ins_key[47] -> ins_key[47]$_DFF_P_/D``", +11.1, +11.1, func, -0.0
   SS, hold, "``op_ins_key[88] -> ins_key[88]$_DFF_P_/D``", +11.1, +11.1, func, -0.0
   FF, setup, "``u_victim.res_ins_key[67]$_DFFE_PP_ -> res_ins_key[67]``", +142.7, +143.3, func, -0.6
   FF, setup, "``u_victim.res_ins_key[82]$_DFFE_PP_ -> res_ins_key[82]``", +142.8, +140.2, func, +2.6
   FF, setup, "``u_victim.res_ins_key[103]$_DFFE_PP_ -> res_ins_key[103]``", +143.4, +141.2, func, +2.3
   FF, setup, "``u_victim.res_ins_key[73]$_DFFE_PP_ -> res_ins_key[73]``", +143.7, +143.1, func, +0.5
   FF, setup, "``op_ins_valid -> u_ins_gate.u_icg/ENA``", +143.7, +144.4, func, -0.7
   FF, setup, "``lkp_key[71]$_DFF_P_ -> scan_out[3]``", +144.5, +145.9, func, -1.4
   FF, setup, "``u_lookup.res_lkp_valid$_SDFF_PP0_ -> res_lkp_valid``", +145.6, +146.8, func, -1.2
   FF, setup, "``u_victim.res_ins_action[10]$_DFFE_PP_ -> res_ins_action[10]``", +147.1, +148.0, func, -0.9
   FF, setup, "``u_victim.res_ins_action[7]$_DFFE_PP_ -> res_ins_action[7]``", +147.3, +148.4, func, -1.1
   FF, setup, "``u_lookup.res_lkp_action[5]$_DFF_P_ -> res_lkp_action[5]``", +147.6, +148.8, func, -1.2
   FF, hold, "``op_lkp_set[6] -> lkp_set[6]$_DFF_P_/D``", +9.2, +9.8, func, -0.5
   FF, hold, "``bist_addr[1] -> bist_addr_q[1]$_DFF_P_/D``", +9.3, +10.0, func, -0.7
   FF, hold, "``op_lkp_set[2] -> lkp_set[2]$_DFF_P_/D``", +9.6, +9.8, func, -0.3
   FF, hold, "``op_lkp_set[4] -> lkp_set[4]$_DFF_P_/D``", +9.8, +10.0, func, -0.3
   FF, hold, "``op_ins_set[6] -> ins_set[6]$_DFF_P_/D``", +10.0, +9.8, func, +0.2
   FF, hold, "``op_lkp_set[3] -> lkp_set[3]$_DFF_P_/D``", +10.3, +10.5, func, -0.2
   FF, hold, "``scan_in[1] -> lkp_key[92]$_DFF_P_/SI``", +10.4, +10.3, func, +0.1
   FF, hold, "``op_ins_key[95] -> ins_key[95]$_DFF_P_/D``", +10.5, +10.1, func, +0.4
   FF, hold, "``op_lkp_key[93] -> lkp_key[93]$_DFF_P_/D``", +10.7, +10.0, func, +0.6
   FF, hold, "``scan_in[2] -> lkp_key[88]$_DFF_P_/SI``", +10.7, +10.6, func, +0.1

.. csv-table:: Grade top after the fix (commit f3637d6)
   :header: "Corner", "Check", "Path", "Flow", "Sign-off", "Mode", "Gap"
   :widths: 6, 6, 58, 8, 8, 6, 8

   SS, setup, "``evict_ready -> u_evict_queue.u_output.out_data[39]$_SDFFE_PP0P_/D``", -1.6, +0.8, func, -2.4
   SS, setup, "``evict_ready -> u_evict_queue.u_output.out_data[97]$_SDFFE_PP0P_/D``", -0.2, +2.4, func, -2.7
   SS, setup, "``evict_ready -> u_evict_queue.u_output.out_data[60]$_SDFFE_PP0P_/D``", -0.2, +2.4, func, -2.6
   SS, setup, "``evict_ready -> u_evict_queue.u_output.out_data[103]$_SDFFE_PP0P_/D``", +0.0, +2.5, func, -2.4
   SS, setup, "``evict_ready -> u_evict_queue.u_output.out_data[51]$_SDFFE_PP0P_/D``", +0.2, +2.8, func, -2.6
   SS, setup, "``evict_ready -> u_evict_queue.u_output.out_data[98]$_SDFFE_PP0P_/D``", +0.4, +3.2, func, -2.7
   SS, setup, "``evict_ready -> u_evict_queue.u_output.out_data[114]$_SDFFE_PP0P_/D``", +0.4, +3.4, func, -3.0
   SS, setup, "``evict_ready -> u_evict_queue.u_output.out_data[63]$_SDFFE_PP0P_/D``", +0.5, +3.3, func, -2.8
   SS, setup, "``evict_ready -> u_evict_queue.u_output.out_data[54]$_SDFFE_PP0P_/D``", +0.7, +3.4, func, -2.7
   SS, setup, "``evict_ready -> u_evict_queue.u_output.out_data[65]$_SDFFE_PP0P_/D``", +1.1, +3.4, func, -2.3
   SS, hold, "``ins_key[1] -> u_insert_ingress.head_key[1]$_DFFE_PP_/D``", +38.8, +43.9, func, -5.0 *
   SS, hold, "``ins_key[11] -> u_insert_ingress.head_key[11]$_DFFE_PP_/D``", +39.9, +43.8, func, -3.9
   SS, hold, "``ring_in_data[2] -> u_ctrl.u_ring_node.data[2]$_DFFE_PP_/D``", +41.9, +41.3, func, +0.6
   SS, hold, "``ins_key[25] -> u_insert_ingress.head_key[25]$_DFFE_PP_/D``", +42.1, +39.7, func, +2.5
   SS, hold, "``ins_key[93] -> u_insert_ingress.head_key[93]$_DFFE_PP_/D``", +42.3, +50.0, func, -7.6 *
   SS, hold, "``ring_in_data[2] -> u_ctrl.u_ring_node.address[2]$_DFFE_PP_/D``", +42.5, +41.8, func, +0.6
   SS, hold, "``ring_in_data[12] -> u_ctrl.u_ring_node.data[12]$_DFFE_PP_/D``", +42.5, +41.8, func, +0.7
   SS, hold, "``ring_in_data[1] -> u_ctrl.u_ring_node.data[1]$_DFFE_PP_/D``", +42.9, +42.1, func, +0.8
   SS, hold, "``ring_in_data[4] -> u_ctrl.u_ring_node.data[4]$_DFFE_PP_/D``", +43.0, +42.2, func, +0.8
   SS, hold, "``ins_key[57] -> u_insert_ingress.head_key[57]$_DFFE_PP_/D``", +43.0, +42.5, func, +0.6
   FF, setup, "``u_part3 -> scan_out[15]``", +61.1, +327.7, func, -266.6 *
   FF, setup, "``u_part3 -> scan_out[14]``", +64.3, +337.9, func, -273.7 *
   FF, setup, "``u_part1 -> scan_out[6]``", +77.3, +349.1, func, -271.9 *
   FF, setup, "``u_part1 -> scan_out[4]``", +78.9, +363.2, func, -284.3 *
   FF, setup, "``u_part0 -> scan_out[3]``", +81.4, +352.0, func, -270.6 *
   FF, setup, "``u_part0 -> scan_out[1]``", +82.2, +361.6, func, -279.4 *
   FF, setup, "``u_part1 -> scan_out[5]``", +83.2, +363.7, func, -280.5 *
   FF, setup, "``u_part2 -> scan_out[10]``", +84.3, +362.1, func, -277.8 *
   FF, setup, "``u_part0 -> scan_out[2]``", +84.3, +363.2, func, -278.8 *
   FF, setup, "``u_part2 -> scan_out[8]``", +85.5, +355.9, func, -270.4 *
   FF, hold, "``ring_in_data[2] -> u_ctrl.u_ring_node.data[2]$_DFFE_PP_/D``", +15.6, +15.1, func, +0.4
   FF, hold, "``ring_in_data[12] -> u_ctrl.u_ring_node.data[12]$_DFFE_PP_/D``", +15.7, +15.3, func, +0.5
   FF, hold, "``ring_in_data[1] -> u_ctrl.u_ring_node.data[1]$_DFFE_PP_/D``", +15.8, +15.3, func, +0.5
   FF, hold, "``ring_in_data[4] -> u_ctrl.u_ring_node.data[4]$_DFFE_PP_/D``", +15.9, +15.4, func, +0.5
   FF, hold, "``ring_in_data[15] -> u_ctrl.u_ring_node.data[15]$_DFFE_PP_/D``", +16.2, +15.9, func, +0.3
   FF, hold, "``ring_in_data[2] -> u_ctrl.u_ring_node.address[2]$_DFFE_PP_/D``", +16.3, +16.0, func, +0.3
   FF, hold, "``ring_in_data[12] -> u_ctrl.u_ring_node.header[12]$_DFFE_PP_/D``", +16.4, +15.9, func, +0.5
   FF, hold, "``ring_in_data[9] -> u_ctrl.u_ring_node.data[9]$_DFFE_PP_/D``", +16.4, +16.1, func, +0.3
   FF, hold, "``ring_in_data[12] -> u_ctrl.u_ring_node.address[12]$_DFFE_PP_/D``", +16.7, +16.2, func, +0.6
   FF, hold, "``ring_in_data[14] -> u_ctrl.u_ring_node.data[14]$_DFFE_PP_/D``", +16.7, +16.2, func, +0.6

Open
----

- ``make GRADE=fast port-paths-pfc_top`` fails on the partitions'
  ``scan_out`` paths, which the top closes against the partition's budget,
  and on two ``ins_key`` hold paths at SS that the flow's extraction reads
  up to 7.6 ps worse. Both gaps leave the flow pessimistic.
- The joined-input timing of the layout tool is left on. It made one gap of
  5.7 ps on the grade's first partition and none over 5 ps since.
- The check was not run on release 1.0's top or on release 1.1's patched
  top, whose flows keep one mode.
- The grade's sign-off runs here cover timing alone (``--only timing``).
  The grade's other own checks (flat timing, budgets, hand-off) were not run
  with the corner modes; the hand-off's SDC session reads the fast corner
  but not the constraints of each mode.
- With both corners in modes of their own, the grade's partition ends at
  -55.8 ps of setup at SS in the flow, on ``mbist_mode`` into the memories'
  address pins, which only the flow times at the core clock. Sign-off of the
  same layout passed with +11.3 ps.

Gates with joined inputs on the grade's final layouts
-----------------------------------------------------

On the release run's layouts of the grade (partition ``dda98228454ce287``,
top ``cf173cbdee8e6c3b``) two gaps of the port view were left untraced. The
top read input hold at SS 6 to 12 ps worse than sign-off
(``lkp_req_key[94]``, and ``ins_valid`` into four ``head_key`` registers once
sign-off's SPEF was read). The partition read ``mbist_mode`` hold at FF into
``addr_in[7]`` of two way memories 6.2 ps worse (``shift``, the one mode that
times that pin). Both gaps have the same cause, the timing of gates with
joined inputs that we had already seen once on the grade's first partition
(cause "Gates with joined inputs" above).

We timed each path twice. The first session was the layout tool set up as
the finish stage of the grade (both corners as modes, the flow SDC read
again after the final SPEF). The second was OpenROAD set up as the sign-off
run's timing script of that mode and corner (its libraries, layout, SPEF and
SDC, the clock arrival helper and on-chip variation). The second session
gave exactly the slacks in the sign-off run's ``sta.tsv`` (+61.378, +20.206
and +23.730 ps), whose own path reports list only its five worst paths.

Cause
~~~~~

Side by side, the two reports agree to about 2 ps on every stage of each
path but one gate. That gate has two input pins on one net, and the layout
tool times those pins as switching together, while sign-off times each pin
on its own arc. On a falling or rising A2 with A3 tied to it, the joined
arc is 6 to 11 ps faster, so the data arrives earlier and hold reads worse.
Synthesis leaves such gates in both levels (457 cells in the partition and
4,570 in the top have two input pins on one net, mostly ``AO32x1``,
``AO331x1`` and ``OA332x1``).

Top, ``lkp_req_key[94]`` to ``u_lookup_ingress.ingress_key[94]``, hold at
SS in ``func``, layout tool::

   Fanout  Cap    Slew   Delay    Time   Description
                  29.48    0.67  379.35 ^ u_stash.s4_key[33]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                           0.00  379.35 v input external delay
        1  1.52   15.31    4.61  383.96 v lkp_req_key[94] (in)
                  38.60    0.95  480.53 v _26878_/A2 (AO32x1_ASAP7_75t_L)
        1  0.65   10.72   19.57  500.10 v _26878_/Y (AO32x1_ASAP7_75t_L)
                  32.94    1.30  430.62 ^ u_lookup_ingress.ingress_key[94]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                           8.00  438.62   clock uncertainty
                           0.00  438.62   clock reconvergence pessimism
                           9.60  448.22   library hold time
                                  51.93   slack (MET)

and set up as sign-off::

                  28.53    0.84  381.63 ^ u_stash.s6_key[3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                           0.00  381.63 v input external delay
        1  1.47   15.04    4.67  386.31 v lkp_req_key[94] (in)
                  37.19    0.95  480.62 v _26878_/A2 (AO32x1_ASAP7_75t_L)
        1  0.63   12.10   30.58  511.20 v _26878_/Y (AO32x1_ASAP7_75t_L)
                  32.14    1.30  432.92 ^ u_lookup_ingress.ingress_key[94]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                           8.00  440.92   clock uncertainty
                           0.00  440.92   clock reconvergence pessimism
                           8.95  449.87   library hold time
                                  61.38   slack (MET)

In the top's netlist the gate reads ``AO32x1_ASAP7_75t_L _26878_
(.A1(net12034), .A2(_12217_), .A3(_12217_), ...)``. The paths from
``ins_valid`` into ``head_key[24]``, ``[58]``, ``[94]`` and ``[99]`` pass an
``AO32x1`` the same way (``_27290_`` on ``head_key[99]``, 30.0 against
35.7 ps).

Partition, ``mbist_mode`` to ``g_way[1].u_mem.u_macro/addr_in[7]``, hold at
FF in ``shift``, layout tool::

                  16.16    0.75  100.59 ^ g_way[1].u_mem.read_data[65]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                          20.00  120.59 ^ input external delay
        1  1.86    8.91    2.77  123.35 ^ mbist_mode (in)
                  16.04    1.84  154.87 ^ _04699_/A2 (OA332x1_ASAP7_75t_L)
        2  1.28    9.38    9.27  164.13 ^ _04699_/Y (OA332x1_ASAP7_75t_L)
                  21.34    6.43  191.81 v g_way[1].u_mem.u_macro/addr_in[7] (fakeram_256x128)
                  19.60    4.94  119.79 ^ g_way[1].u_mem.u_macro/clk (fakeram_256x128)
                           8.00  127.79   clock uncertainty
                           0.00  127.79   clock reconvergence pessimism
                          50.00  177.79   library hold time
                                  14.03   slack (MET)

and set up as sign-off::

                  14.61    0.30   99.76 ^ g_way[0].u_mem.read_data[23]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                          20.00  119.76 ^ input external delay
        1  1.79    8.66    2.89  122.66 ^ mbist_mode (in)
                  16.07    1.93  153.76 ^ _04699_/A2 (OA332x1_ASAP7_75t_L)
        2  1.26    9.60   15.76  169.51 ^ _04699_/Y (OA332x1_ASAP7_75t_L)
                  22.40    7.00  197.27 v g_way[1].u_mem.u_macro/addr_in[7] (fakeram_256x128)
                  19.77    5.05  119.06 ^ g_way[1].u_mem.u_macro/clk (fakeram_256x128)
                           8.00  127.06   clock uncertainty
                           0.00  127.06   clock reconvergence pessimism
                          50.00  177.06   library hold time
                                  20.21   slack (MET)

Here ``_04699_`` has ``.A2(_01967_)`` and ``.A3(_01967_)``, both from the
collar's ``OR2x4`` (``remap1655``).

Everything else that could move these paths was compared on both paths and
found equal or small:

.. list-table::
   :header-rows: 1

   * - Item
     - Top path (flow, sign-off)
     - Partition path (flow, sign-off)
   * - Reference register of the input delay, its early arrival
     - 379.35, 381.63 ps (another register on the same branch)
     - 100.59, 99.76 ps
   * - Input delay
     - 0, 0 ps
     - 20, 20 ps
   * - Port driver delay and slew
     - 4.61 and 15.3, 4.67 and 15.0 ps
     - 2.77 and 8.9, 2.89 and 8.7 ps
   * - Capture clock arrival
     - 430.62, 432.92 ps
     - 119.79, 119.06 ps (memory clock pin)
   * - Hold uncertainty
     - 8, 8 ps
     - 8, 8 ps
   * - Clock reconvergence pessimism
     - 0, 0 ps
     - 0, 0 ps
   * - Library hold time
     - 9.60, 8.95 ps
     - 50.00, 50.00 ps

Both sessions read the same ``clocks.sdc`` derates (0.95 early and 1.05
late on cells and nets, clock and data alike). The 10% memory derate scales
the memories' own arcs, none of which lies on either path, and neither timer
derates the memory's 50 ps hold check. The test pins held by case analysis
in ``shift`` change no delay on the partition path. The remaining 2 ps on
the top path (reference register and capture arrival) is the flow's
extraction and goes away with sign-off's SPEF.

Fix
~~~

The layout tool has a setting that times the pins of a gate that share one
net one arc at a time. It stands in ``tools/joined_inputs.tcl``, which no
released layout reads. The rectangular derivative's settings read it, so
that every layout session of the derivative, the tree and the repairs after
it included, times such gates as sign-off does, and the flat checks read it
for every product. Two pins on one net do switch together in silicon, and
the joined arc is the faster one, but sign-off does not ask for that
difference, so the flow no longer pads hold for it.

Results
~~~~~~~

Each run is ``flow/check/port_paths.tcl`` in a scratch session at commit
``0bcc369`` on the release run's layouts and sign-off runs
(``build/fast/LEVEL``, ``build/signoff/LEVEL_fast``), with the grade's
settings and, where named, the new file sourced after them. "Sign-off's
SPEF" replaces the check's read of the flow's SPEF with the sign-off run's
``parasitics/SS.spef`` and ``parasitics/FF.spef``, one per corner. The
first row repeats the recorded check and gave the same report.

.. list-table::
   :header-rows: 1

   * - Run
     - Partition, paths over 5 ps (largest gap)
     - Top, paths over 5 ps (largest gap without the partitions' ``scan_out``)
   * - as the finish stage times them
     - 2 of 40 (6.2)
     - 17 of 40 (9.5)
   * - joined inputs timed apart
     - 0 of 40 (4.7)
     - 14 of 40 (6.9)
   * - sign-off's SPEF
     - 2 of 40 (6.6)
     - 16 of 40 (11.9)
   * - joined inputs timed apart, sign-off's SPEF
     - 0 of 40 (0.1)
     - 11 of 40 (0.2)

.. list-table::
   :header-rows: 1

   * - Path
     - Flow before (ps)
     - Flow after (ps)
     - Sign-off (ps)
   * - ``lkp_req_key[94]`` to ``ingress_key[94]``, hold SS
     - +51.9
     - +64.0
     - +61.4
   * - ``ins_valid`` to ``head_key[99]``, hold SS, sign-off's SPEF
     - +54.7
     - +60.7
     - +60.7
   * - ``mbist_mode`` to ``g_way[1]`` ``addr_in[7]``, hold FF
     - +14.0
     - +20.6
     - +20.2
   * - ``mbist_mode`` to ``g_way[3]`` ``addr_in[7]``, hold FF
     - +17.5
     - +24.1
     - +23.7

With joined inputs timed apart the partition's check passes. At the top,
the 11 paths left with sign-off's SPEF are the partitions' ``scan_out``
paths under the budget (cause "Partition budgets" above). With the flow's
own SPEF three FF hold paths from ``ins_action[10]`` to ``[12]`` also stay
over, 6.3 to 6.9 ps on the optimistic side, which is the flow's single
extraction and closes with sign-off's SPEF of each corner.

Not done
~~~~~~~~

- No released layout was rebuilt with the setting. The derivative's closure
  builds took it (runs record "Closure of the rectangular derivative").
- TT was not compared.
