CI with the 1.125 GHz grade
===========================

CI gained seven steps for the grade: the step that writes the patched
sources and the grade's design files (``grade-designs``), the sign-off
command's lock and design checks at both levels (``design-pfc_part_fast``,
``design-pfc_top_fast``), the grade's partition through detailed placement
(``fast-place-pfc_part``) with its floorplan and scan check
(``fast-check-pfc_part``), and the early checks on the placed partition and
on the synthesized top (``fast-early-pfc_part``, ``fast-early-pfc_top``).
The patched top's bench and the grade's steps read the same patched sources,
so all of them wait for ``grade-designs``, which writes them once.

Which cut of the grade's bench
------------------------------

The grade's design files name release 1.1's patched sources and bench, with
the core clock at 888 ps. We ran the full cut (``lock,design,bench,mutants,
coverage``) of both grade levels once, one after the other, at commit
``30dccb4``, beside CI's own runs of release 1.1:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``pfc_part_fast``
     - ``pfc_part``
     - ``pfc_top_fast``
     - ``pfc_top_eco``
   * - wall time of the cut (s)
     - 408
     - 398
     - 493
     - 636
   * - mutants caught, all and control (%)
     - 90.0, 95.0
     - 90.0, 95.0
     - 96.7, 90.0
     - 96.7, 90.0
   * - survivors
     - 14, 19, 26, 99
     - 14, 19, 26, 99
     - 4, 96, 102
     - 4, 96, 102
   * - ``mixed_lookups_per_kcycle``
     - 946
     - 944
     - 946
     - 944
   * - ``mbist_cycles``
     - 5,226
     - 5,297
     - 5,226
     - 5,254

The mutants and their verdicts are the same, since the draw comes from the
same source text and the same bench. The bench's cycle counts move a little,
because the ring clock stays at 8 ns while the core clock is faster, and
every figure stays within its bound. Two more cuts of about 400 and 500 s
would take a fifth and sixth long step into four slots, so CI runs the
grade's ``lock,design`` (37 and 31 s) and the grade's bench stands in its own
sign-off.

Run
---

``HOME= bash .ci/run`` in a fresh clone under ``/tmp`` with an empty build
folder, at commit ``4676f4c``: 16 passed, 0 failed, exit 0 after 755 s
(12 min 35 s). Other work on the machine kept its load average between 10
and 21 during the run, so the steps ran slower than on an idle machine.

.. list-table::
   :header-rows: 1

   * - Step
     - Time (s)
   * - ``bench-pfc_top_eco``
     - 636
   * - ``bench-pfc_top``
     - 497
   * - ``bench-pfc_part``
     - 398
   * - ``early-pfc_top``
     - 110
   * - ``fast-early-pfc_top``
     - 104
   * - ``fast-early-pfc_part``
     - 39
   * - ``design-pfc_part_fast``
     - 37
   * - ``early-pfc_part``
     - 33
   * - ``design-pfc_top_fast``
     - 31
   * - ``fast-place-pfc_part``
     - 25
   * - ``place-pfc_part``
     - 16
   * - ``fast-check-pfc_part``
     - 8
   * - ``equiv-pfc_part``
     - 7
   * - ``check-pfc_part``
     - 5
   * - ``xcheck``, ``grade-designs``
     - 3 each

The three benches start first and the other steps share the fourth slot, so
the run lasts about as long as the patched top's bench and the grade's steps
add little to it. At commit ``30dccb4`` the patched top's bench was listed
after ``grade-designs`` and waited for a slot behind the short steps, and the
same run took 778 s under a load average of 12 to 29.

Not checked: the lock check found no lock beside the clone and reported N/A
at every level, as it does in any clone outside the project's own folder.
The grade's bench, gate-level simulation and equivalence are not in CI.
