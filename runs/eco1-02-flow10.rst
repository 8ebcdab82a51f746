eco1-02: writeback hold laid out on flow-10's database
======================================================

``make eco1 ECO1_CORES=6`` ran in the clean checkout of flow-10 (commit
b672150 for this run; the layout script, ``eco_route.tcl`` and the patches
are those of eco1-01's flow-10 section) on its base database
``build/flow/fix.odb``. It reused the legalized database of the earlier
attempt, whose route had been ended before it finished, and routed it again
from the start.

Layout
------

The script found every object by query, as on flow-09, and added 32 flops,
237 gates and 25 hold buffers on the new links::

   eco1: 32 flops and 237 gates added
   eco1: the next state of every changed register matches the changed RTL over 512 patterns
   eco1: largest legalization move 2.98 um
   eco1: 294 cells added, 0 moved, 0 resized, 0 removed
   eco1: 596 nets to route
   eco_route: 513 kept nets cross the 294 new or moved cells on M1 or M2
   eco_route: 1109 nets routed again, 823 of them had wires
   eco_route: 68 nets keep their wires without their non-default rule
   eco_route: attempt 1 routed in 50 minutes

Each new flop sits on the clock leaf of a neighbouring flop of its own slot
(0.7 to 24.5 um from it), and each core's four new flops are spliced into
that core's scan chain between two flops of the same slot (the script's log,
``build/eco1/orfs/logs/asap7/ackee_mdp/eco1/eco1_layout.log``).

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
     - 3,175
     - 81
     - 35
     - 16
     - 4
     - 0
   * - Minutes
     - 19.1
     - 20.4
     - 1.1
     - 0.7
     - 0.1
     - 1.7

The route took 43 minutes in the router and 50 in ``eco_route`` in all, with
a peak of 20.7 GB. No DRT-1231 stop occurred, so the retry was not used.
The earlier attempt on the same database had reached 2,497 violations half
way through pass 1 when it was ended; pass 1 finished at 81 in this run.

Views
-----

``make views REVISION=eco1`` built the views of ``build/eco1/final.odb``,
``make check-views REVISION=eco1`` passed 30 of 30 lines, and
``make views-commit REVISION=eco1`` copied the LEF, the three Liberty models
and the two SDC files to ``views/eco1/`` (commit 8ed09c4).
``make views-timing REVISION=eco1`` gave the port timing in the integration
notes: the writeback and wait inputs' setup at SS moved from -186 ps to
-45 ps, and ``coreN_wb_hold`` has a clock-to-output of 515 to 567 ps at SS.

Sign-off
--------

Two sign-off runs were made on this database in the same checkout:

* ``signoff run signoff/ackee_mdp_eco1.toml --release`` (release-01, commit
  8ed09c4) passed 30 checks and failed ``record`` alone, because
  ``runs/signoff.csv`` had no row for the revision yet.
* ``signoff run signoff/ackee_mdp_eco1.toml --record`` (signoff-07) then gave
  SIGNOFF PASS with 30 checks (antenna, levels, faults and record had
  nothing to judge).

Both runs gave the same figures:

.. list-table:: ECO 1 against its base (flow-10); SS, TT, FF in ps
   :header-rows: 1

   * - Figure
     - Base (release-01)
     - ECO 1
   * - Setup, func
     - +2.4, +139.7, +207.1
     - +8.8, +146.1, +216.1
   * - Setup, shift
     - +766.6, +842.1, +883.3
     - +766.7 at SS
   * - Hold, func and shift
     - +26.1, +14.4, +5.0
     - +22.5, +10.0, +3.5
   * - Cells added, moved, resized, removed
     -
     - 294, 0, 0, 8 (eco_cells 294 of 300)
   * - Nets with changed wires (frozen check's count)
     -
     - 1,188
   * - Placed cells, cell area
     - 47,957, 7,038.7 um2
     - 48,251, 7,078.8 um2
   * - Static drop, power
     - 0.94%, 137.0 mW
     - 0.94%, 136.9 mW

The worst setup path is the base's (``core_rst_n`` to
``u_slice_5.u_full_empty.wait_take``), 6.4 ps better than in the base; the
route changed wires around it, and the difference was not traced. The worst
hold path is new: ``u_slice_1.u_arbiter.loss_q`` to the scan input of
``u_slice_1.u_arbiter.wb_hold`` at FF, +3.5 ps. The script buffers a new
link whose hold at placement is under 15 ps; this one was above that before
routing. The 8 removed cells are the tie cells that drove ``coreN_wb_hold``
in the base, as in eco1-01.

The project's own checks on ``build/eco1/final.odb`` in the same checkout:
four-state reset simulation 86 of 86, scan shift 16 of 16 chains with 9,720
flops (the base's 9,688 and the 32 new ones), and the target check 6 of 6
with utilization 48.5%.
