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
of the synthesis reach into the AHB slave's read multiplexer. We added 10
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
went on three ``clock_tap_west`` leaves, the fabric flops on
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
(setup) and -8.4 ps (hold). The base database reads -27.9 ps and -8.7 ps in
the same session, on scan shift paths in the staging buffers, so these come
from the placement estimate and not from the change.

Checks on the legalized database
--------------------------------

The legalized database before routing (written as ``build/eco2/front.odb``
by the script up to its routing step) was judged with
``signoff run signoff/ackee_mdp_eco2.toml -D database=front``:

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

Two runs of ``make eco2`` reached the detailed router and were stopped in its
first iteration. The first was stopped by us at 20% of iteration 0, when the
fix stage's own route (21.7 GB) and ours (20 GB) left 3 GB of memory
available. The second ended on a termination signal at 30% of iteration 0
that this run did not send. Neither wrote a database.

Open
----

* The routed database, ``final.gds`` and the netlist have not been made, so
  ``nets_rerouted``, the router's violations, the parasitics, slack at every
  corner and mode, drc and lvs and the whole sign-off (``eco2-01``) are not
  known yet.
* ``make check-targets`` was not run, since it needs the routed database.
