eco2-01: stall status on the routed base database
=================================================

The second late change adds the sticky stall bit, its two fabric
synchronizers and the clear handshake to ``build/flow/fix.odb`` (flow-09's
fix stage). ``make eco2`` runs ``eco/eco2/layout.tcl`` under ORFS in the
variant ``eco2`` (``build/eco2/orfs``), with the synthesis of the changed RTL
in ``build/eco2/synth.v`` for the register names and for equivalence.

Logic and placement
-------------------

The change was mapped by hand, because the new logic is small and the cones
of the synthesis reach into the AHB slave's read multiplexer. The script adds 10
flops under the names that the synthesis gives them and 29 gates:

* two OR chains over the 16 not-ready nets, taken at the inputs of their port
  buffers, one along the north edge (cores 3 to 0) and one along the south
  edge (cores 7 to 4), so that no wire is longer than a slot;
* the sticky bit, the clear request synchronizer and the acknowledge flop in
  the core domain;
* the word 1 decode, the clear write, the pending and request flops and the
  two fabric synchronizers, with one buffer on ``fabric_rst_n``;
* an AO21 ahead of the ``ahb_hrdata[0]`` port buffer, which reads the stall
  bit at word 1, where the base returns 0.

Each new cell was placed at the mean place of the cells that it shares nets
with. All but the eight OR gates were held to the west end (20 um), and
``detailed_placement`` legalized them with every start cell locked::

   eco2: 39 cells added, 0 moved, 0 resized, 0 removed
   eco2: 75 nets to route

The west-end cells lie between x = 5 and 22 um, at most 1.3 um from their
targets. Each new flop joined the leaf of the nearest flop of its clock on an
ungated branch, taken from the AHB slave for its two flops. The core flops
went on three ``clock_tap_west`` leaves, five fabric flops on
``clknet_4_1__leaf_fabric_clk`` and one on ``clknet_4_5__leaf_fabric_clk``.
The four core flops were spliced into chain 0 (426 to 430 flops) after
``u_ingress.g_core[4].credit_q``, and the six fabric flops into chain 15 (148
to 154) after ``u_ahb.enable[4]``. Both chains keep their inversion and
their end flops.

Timing before routing
---------------------

The OR of the read ports runs from ``u_slice_3.u_read_1.rd_not_ready`` at the
east end to ``u_stall.stall`` at x = 17 um in one core cycle. With placement
parasitics at SS and propagated clocks it has 500.4 ps of slack through the
north chain and 476.1 ps through the south chain, so no per-slot register was
needed::

   eco2_stall_or_3_gate/Y (OR2x2)   694.7
   eco2_stall_or_2_gate/Y (OR3x2)   786.0
   eco2_stall_or_1_gate/Y (OR3x2)   883.3
   eco2_stall_or_0_gate/Y (OR3x2)   980.2
   eco2_stall_d_gate/Y (OA31x2)    1031.6
   slack (MET)                      500.4

Every new flop's D meets setup by 369 ps or more and hold at FF by 17.4 ps or
more. The worst slacks of the whole block with the same estimate are -29.4 ps
(setup) and -8.4 ps (hold). The base database reads -27.9 ps and -8.7 ps
with the same estimate (the hold misses are on scan inputs in the staging
buffers), and it signed off at +46.4 ps and +6.4 ps, so these figures come
from the estimate and not from the change. The timing above is from the
script of commit ce5fc88.

Checks on the legalized database
--------------------------------

The legalized database before routing, written as ``build/eco2/front.odb``
by a copy of the script of commit 6ad1b04 that stops where it saves the
placed database, was judged with
``signoff run signoff/ackee_mdp_eco2.toml -D database=front``. Commit
ce5fc88 changed only where the query procedures are defined and the wire
parasitics, neither of which enters the cells, places or connections.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - equiv
     - 9730 of 9730 next states and 578 outputs proved equal to ``synth.v``
   * - rtl
     - 9730 of 9730 next states and 578 outputs proved equal to the changed RTL
   * - crossings
     - 7 of 7, the three new synchronizers with one crossing each
   * - frozen
     - 7 of 7, 39 cells added, 0 removed, resized or moved, 10 clock tree
       changes allowed by ``except``
   * - structure, size, gatesim
     - pass (gatesim 24 of 24)

``make scan-shift`` passed 16 of 16 chains (9698 flops) and ``make xcheck``
86 of 86 on the changed RTL and the same database.

Routing
-------

Three runs of ``make eco2`` reached the detailed router, and none finished.
Each time the router had taken about 20 GB in its first iteration, while
another route of this die ran beside it:

* the first was stopped at 20% of iteration 0, when the other route
  (21.7 GB) and this one left 3 GB available;
* the second ended on a termination signal that this run did not send, at
  30% of iteration 0;
* the third was stopped at 30% of iteration 0 (71 violations) by a watch on
  free memory, when the available memory fell to 1.4 GB with the other route
  and a sign-off's timing sessions running.

None of them wrote a database. The route should be run again with
``make eco2`` when at least 24 GB is available. The fix stage's route of the
same die with ``eco_route.tcl`` took 39 minutes.

Open
----

* The routed database, ``final.gds`` and the netlist have not been made, so
  ``nets_rerouted``, the router's violations by iteration, the parasitics,
  slack in each mode and corner, drc, lvs and the whole sign-off
  (``signoff run signoff/ackee_mdp_eco2.toml -j 8 --out build/signoff/eco2-01``)
  are not known yet.
* ``make check-targets`` on the legalized database passed 5 of 6 as on the
  base, with utilization at 49.1% against 46% within 3 points. The port
  registers' arrival at the slow corner lies within 24.0 ps of the mean
  (15.9 ps on the base, at most 53.3), read with the new leaf loads on old
  wires. It was not run on a routed database.
* ``rebuilt`` will fail until the views of this revision are committed under
  ``views/eco2``.
