eco2-03: hold of the registers on the clock leaves that ECO 2 loads
===================================================================

``make eco2`` ran in the main checkout at commit 031d3f3 (``ECO2_CORES=6``)
on flow-13's base database, then ``make views REVISION=eco2`` and
``signoff run signoff/ackee_mdp_eco2.toml -j 8`` (without ``--record``).

Cause
-----

flow-13's ECO 2 missed the hold goal by 0.7 ps: ``ahb_haddr[2]`` to
``u_ahb.word_q[0]`` D, +9.3 ps at FF in both modes. The change does not edit
that register's input cone. Two of its new flops (``u_ahb.stall_clear_request``
and ``u_stall_sync.sync_out``) joined ``clknet_4_5__leaf_fabric_clk``, the leaf
of ``u_ahb.word_q[0]``, 13 and 9 um from that register. The leaf then drove 12 sinks, and the
sign-off report shows 7.4 ps of wire delay and 25 ps of slew at that
register's clock pin, so its capture clock came later. The hold step judged
only the new registers and the rewired scan links.

Change
------

``eco_hold_buffers`` (eco/eco_lib.tcl) takes the D and SI pins of the existing
registers on every clock leaf that a new flop joins as candidates too, and
buffers one under the 22 ps margin only where its setup slack at SS is at
least 60 ps (``ECO_HOLD_SETUP_GUARD`` in mk/eco.mk). ECO 2's script asks for
it; ECO 1's does not, since its cap of 300 cells is spent on its own pins.

Layout
------

::

   eco2: clock leaf clknet_leaf_26_clock_tap_west_out loaded by the change, 7 existing registers judged
   eco2: clock leaf clknet_4_1__leaf_fabric_clk loaded by the change, 6 existing registers judged
   eco2: clock leaf clknet_4_5__leaf_fabric_clk loaded by the change, 10 existing registers judged
   eco2: 33 of 67 new register pins, scan links and loaded leaves' pins under the 22 ps hold margin
   eco2: u_ahb.word_q[0]$_DFF_P_/D                         13.4 ps of hold, buffered by eco2_hold_8_gate
   eco2: 72 cells added, 0 moved, 0 resized, 0 removed
   eco_route: 229 nets routed again, 157 of them had wires
   eco_route: attempt 1 routed in 16 minutes

No pin was left by the setup guard. The router went 710, 16, 6, 1, 1, 0
violations over six passes on 6 threads.

Sign-off
--------

.. list-table:: ECO 2 at sign-off, flow-13 (7d279e6) against eco2-03 (031d3f3), ps
   :header-rows: 1

   * - Figure
     - flow-13
     - eco2-03
   * - Setup func SS / TT / FF
     - +74.2 / +210.2 / +279.1
     - +73.6 / +210.2 / +279.3
   * - Setup shift SS / TT / FF
     - +794.1 / +871.9 / +915.8
     - +794.1 / +871.9 / +915.8
   * - Hold, both modes, SS / TT / FF
     - +32.7 / +19.1 / +9.3
     - +32.1 / +19.1 / +10.9
   * - Cells added (hold buffers)
     - 55 (16)
     - 72 (33)
   * - Cell area
     - 7,157 um2
     - 7,158 um2
   * - Power
     - 137.2 mW
     - 137.2 mW

The least hold slack at FF is now the base's own input path
``core0_wb_data[21]`` to ``u_slice_0.u_arbiter.write_data[53]`` D (+10.9 ps).
That sign-off run failed two items, both of the run's bookkeeping and not of
the layout: the pending hold row, which was still in the list when it started
and under which nothing failed any more (removed in 031d3f3), and the recorded
cell count (72 against the 55 of flow-13), which the next recorded run renews.

Own checks and views
--------------------

On the same database, ``make xcheck``, ``scan-shift`` and ``check-targets``
passed (86 of 86, 16 of 16, 6 of 6; 49,534 cells, utilization 48.9%).
``make views REVISION=eco2`` rebuilt the views, ``check-views`` passed 30 of
30, and ``check-views-cases`` ran all 11 spoiled-view cases on them: each case
failed the check on the line that it is about.
