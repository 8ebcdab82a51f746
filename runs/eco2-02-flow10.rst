eco2-02: stall status laid out on flow-10's database
====================================================

``make eco2`` ran in the clean checkout of flow-10 (commit 221cbaf for the
layout, ``ECO2_CORES=6``) on its base database ``build/flow/fix.odb``. The
script is the one of eco2-01, and it found every object again by query on
the new base.

Layout
------

The change added the same 39 cells, moved none and resized none, and gave
74 nets to route::

   eco2: 39 cells added, 0 moved, 0 resized, 0 removed
   eco2: 74 nets to route
   eco_route: 78 kept nets cross the 39 new or moved cells on M1 or M2
   eco_route: 152 nets routed again, 113 of them had wires
   eco_route: 68 nets keep their wires without their non-default rule

A first attempt at commit b00f99f, which routed only the 74 changed nets,
had 204 violations at 60% of the router's first pass and was stopped there,
because ECO 1's route on flow-09 had shown that such violations stay through
the first three passes when kept wires cross new cells. With those 78 nets
routed again as well, the router converged:

.. list-table:: Router passes (6 threads)
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
   * - Violations
     - 712
     - 20
     - 7
     - 2
     - 2
     - 0
   * - Minutes
     - 18.7
     - 15.8
     - 0.5
     - 0.1
     - 0
     - 0.7

The route took 44 minutes in all, with a peak of 20.5 GB. No DRT-1231 stop
occurred.

Sign-off
--------

The revision's views were built and committed first (``make views
REVISION=eco2``, ``views-commit``, commit 73a8a02), and ``make signoff-eco2
SIGNOFF_FLAGS=--record`` then ran the sign-off and the own checks.

The sign-off gave SIGNOFF PASS with 30 checks passed (antenna, levels,
faults and record had nothing to judge), and renewed the revision's rows of
``runs/signoff.csv``::

   PASS  frozen       7 of 7 items passed
   PASS  rebuilt      6 of 6 items passed
   PASS  goals        6 of 6 items passed
   SIGNOFF PASS ackee_mdp_eco2: 30 passed; not applicable: antenna, levels, faults, record

.. list-table:: ECO 2 against its base (flow-10); SS, TT, FF in ps
   :header-rows: 1

   * - Figure
     - Base (signoff-06)
     - ECO 2
   * - Setup, func
     - +2.4, +139.7, +207.1
     - +2.0, +139.6, +207.1
   * - Setup, shift
     - +766.6, +842.1, +883.3
     - +766.6, +842.1, +883.3
   * - Hold, func and shift
     - +26.1, +14.4, +5.0
     - +26.1, +14.4, +5.0
   * - Cells added, moved, resized, removed
     -
     - 39, 0, 0, 0 (eco_cells 39 of 300)
   * - Nets routed again (frozen check's count)
     -
     - 222
   * - Placed cells
     - 47,957
     - 47,996
   * - Static drop, power
     - 0.94%, 137.0 mW
     - 0.94%, 137.0 mW

The frozen check kept ports, pins, pin order, outline, clock tree and
placement, with the ten new flops excepted. It counts 222 nets with changed
wires, 70 more than the 152 that ``eco_route`` handed to the router. They have
not been traced; the router's passes after the third may rip up kept nets.

The project's own checks on ``build/eco2/final.odb`` in the same make run:
four-state reset simulation 86 of 86, scan shift 16 of 16 chains, target
check 6 of 6 (utilization 48.4%).
