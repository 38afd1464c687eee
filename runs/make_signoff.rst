Whole sign-off from make
========================

``make signoff`` ran once on commit 05b6800, with every stage up to date, so it
went straight to the sign-off command at each level and then the project's
own checks. It ended with exit 0::

    SIGNOFF PASS pfc_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS pfc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    flat timing PASS
    every port budget at SS holds
    every port budget at FF holds
    xcheck PASS

The record check compared both levels' figures with ``runs/signoff.csv`` and
passed. Flat timing beside each level's own sign-off (ps):

.. list-table::
   :header-rows: 1

   * - Mode, corner, check
     - Flat
     - ``pfc_part``
     - ``pfc_top``
   * - func and mbist, SS, setup
     - +21.1
     - +82.4
     - +28.1
   * - func and mbist, FF, hold
     - +13.9
     - +13.7
     - +14.3
   * - shift, SS, setup
     - +5,327.3
     - +9,072.8
     - +5,333.7
   * - shift, FF, hold
     - +13.9
     - +13.7
     - +14.3

The read-path check found 558 partition and 256 top memory read pins, each
on one flop D pin. All 26 scan chains returned their patterns after their
stitched lengths (346 to 347 in the partitions, 526 to 533 in the top's core
domain, 65 in the ring node).

Not checked here: the DRC deck samples windows of each die, the memories have
no layout, and their typical-only views make every figure that involves them
an estimate.
