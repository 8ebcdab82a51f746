eco1-01: layout of the writeback hold
=====================================

eco1-01 is the first layout of ECO 1 (writeback hold), made by
``eco/eco1/layout.tcl`` on flow-09's signed-off database (``build/flow/fix.odb``)
at commit 05e5cf0. The script taps the base netlist, adds the new logic by
hand, legalizes it with every start cell locked, hangs the new flops on
existing clock leaves, splices them into the scan chains and routes the
changed nets. ``make eco1-placed`` stops before the router and leaves the
legalized database in ``build/eco1/placed.odb``.

Logic
-----

The synthesis of each core maps the same base logic to different gates, so
the nets that the change taps could not be found by name. The script finds
them by simulation: every register, macro and port output is a word of 512
random patterns, read addresses follow the writeback number bit by bit with a
1/8 chance of a difference, and a gate's value comes from its master's name.
It then takes, in each core:

* the pair's waiting condition (one net in seven cores, and in core 3 the AND
  of the current valid with a net for "not dropped");
* the port-busy condition, in both polarities;
* a core reset net beside the writeback valid register;
* the gate of each read port's lookup that alone carries the registered wait
  into the full bit, whose input moves to the new wait copy;
* the lookup's compares of the writeback number with each read address, as
  one to three AND nets of bit compares (bits 0 to 2 and 5 to 7).

After the edits the script simulates again and compares the next state of
every changed register (loss, hold, held flag, wait copy, writeback and wait
pin registers, both full and argument registers of each read port) and the
``wb_hold`` port with the changed RTL. A copy of the script with the held
flag's gate fed from the loss register stopped there, as it should::

   [ERROR FLW-0968] core 0 held_writeback differs from the changed RTL

The cells of one core are:

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
   * - Write arbiter: loss, hold and held flag registers
     - 3 flops
   * - Writeback not to x0 (OR5, NAND2), held flag (NOR2), loss (AND2)
     - 4 (5 in core 3)
   * - Wait of the pair's thread (3 XOR2, AND4), hold (NAND3, OR2, NOR3)
     - 7
   * - ``wb_hold`` driver, valid gates of the two pin registers
     - 3
   * - Wait copy register and its hold buffer
     - 2
   * - Each read port: bit 3 and 4 compares, held compare, its inverse, full and argument gates
     - 7 (8 in cores 5 and 6)

Cores 5 and 6 have no net for the bit 2 compare near the lookup, so they
compare that bit themselves. In all, 32 flops and 237 gates are added.

The writeback and wait valids are gated where they leave their port buffers.
The first placed run put the gate in front of the pin register instead,
after the AND with the core reset, and the reset's path then lost 23 ps
(core 5 wait register, +42.4 to +19.1 ps with the sign-off parasitics of the
unchanged nets).

Scan and clocks
---------------

Each new flop is on the leaf of the nearest flop of its own unit (write
arbiter or full/empty bits), all ungated ``core_clk`` leaves. Each core's four
flops go into one chain link near them. Chains 2, 3, 5 and 6 gained 4 flops,
and chains 9 and 14 gained 8 (chain 2 is now 744 long). Chain ends do not
change.

The new scan links are short, and with the placement estimate seven of them
had less than 10 ps of hold. Every new D or SI pin and every relinked SI pin
with less than 15 ps at the fast corner gets an RVT buffer, which took 16
buffers.

Figures before routing
----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells added, moved, resized, removed (script)
     - 285, 0, 0, 0
   * - Worst setup SS / hold FF, whole design (placement estimate)
     - -38.2 ps / -8.4 ps (fix.odb -28.7 / -8.4)
   * - Largest legalization move
     - 1.94 um
   * - Nets to route
     - 588
   * - ``wb_hold`` D, worst setup SS / hold FF (placement estimate)
     - +75.8 ps (core 5) / +27.2 ps (core 0)

The placement estimate is not close to sign-off on the base's long reset
nets. On ``fix.odb`` itself it gives a worst setup of -28.7 ps and hold of
-8.4 ps, where signoff-04 read +46.4 and +6.4 ps. The
legalized database was therefore also timed in a scratch OpenROAD session, which is not in the
repository, with the sign-off SPEF of the base (full10) on every unchanged
net and the estimate on the changed ones:

.. list-table::
   :header-rows: 1

   * - Figure
     - fix.odb
     - placed.odb
   * - Worst setup, func SS
     - +38.3 ps
     - +38.3 ps
   * - Worst hold, func FF
     - +6.4 ps
     - +5.6 ps (core 7 wait copy D)
   * - Worst setup into ``wb_hold``
     - 
     - +199.1 ps (core 5)
   * - Worst setup into a full bit register of a read port
     - +114.6 ps
     - +91.5 ps (core 7)

``signoff run signoff/ackee_mdp_eco1.toml -D database=placed --only
frozen,equiv,rtl,crossings`` (build/signoff/eco1-layout) passed all four::

   PASS  crossings    4 of 4 items passed, 124 s
   PASS  equiv        6 of 6 items passed, 126 s
   PASS  rtl          6 of 6 items passed, 149 s
   PASS  frozen       7 of 7 items passed, 166 s
           note: clock_tree: frozen.except allows 32 changes

Its figures were ``cells_added`` 285, ``cells_moved`` 0, ``cells_resized`` 0
and ``cells_removed`` 8. The script counts no removed cell. The 8 are taken to
be the tie cells that drove ``coreN_wb_hold`` and now have no connection,
but the figure was not traced. They stay placed, and the placement check
passed.

The project's own checks on the legalized database: xcheck with the changed
RTL passed (86 of 86), scan-shift passed on all 16 chains, and check-targets
failed only on utilization (49.3% against 46% within 3 points), which
``fix.odb`` fails too (49.1%).

Routing
-------

``make eco1`` (6 threads) started at 23:22, once no other ECO or fix-stage
route was running and 37 GB were free. It used the working copy of
``flow/scripts/eco_route.tcl``, which then held uncommitted changes that keep
the wires of nets with a non-default rule (68 such nets here). Its first attempt of ``eco_route``
routed 588 nets again, 311 of which had wires, and stopped in the third
iteration on a pin of a net that the change did not touch::

   [ERROR DRT-1231] Pin u_slice_1.u_read_1.through_data_p3\[3\]$_DFF_P_/SI does not have access point
   eco_route: attempt 1 stopped after 43 minutes: DRT-1231
   eco_route: pin u_slice_1.u_read_1.through_data_p3\[3\]$_DFF_P_/SI, net net14427 routed again

.. list-table:: Router violations by iteration, attempt 1
   :header-rows: 1

   * - Iteration
     - Violations
   * - 0
     - 1,430
   * - 1
     - 263
   * - 2
     - 227 at 60%, then DRT-1231

That pin sits beside the SI pin of ``through_data_p3[2]`` in the same read
port, which the core 1 link was spliced into and which has a new hold buffer
(``eco1_core1_hold_0_gate``). This is the failure that ``eco_route`` handles
by routing the pin's net again, as it did on flow-08's repair. The second
attempt was ended during pin access by a SIGTERM from outside the job
(``make: Error 143``). By then an ECO 2 layout of another worktree was also
routing, and the machine had 1 GB of memory free 10 minutes before. No
routed database was written.

Open
----

* The route must be run again (``make eco1``). Its second attempt, with
  net14427 routed again, has not been seen, and a route takes about 45
  minutes for the first attempt alone.
* The whole sign-off of the routed database
  (``signoff run signoff/ackee_mdp_eco1.toml -j 8``), so also the goal
  ``eco_cells`` and setup and hold per mode and corner after routing, and
  the project's checks on ``build/eco1/final.odb`` (xcheck with the changed
  RTL, scan-shift, check-targets) have not run.
* The 300-cell limit of the script was seen to stop a copy with the limit
  lowered to 280 (``FLW-0951 285 cells added or moved``).

On flow-10's database
---------------------

``make eco1`` ran again in the clean checkout of flow-10 (commit 221cbaf,
``ECO1_CORES=6``), with ``eco_route`` now also routing the kept nets whose
M1 or M2 wires cross a new cell. On that base the script added 294 cells
(nine more than on flow-09, hold buffers on new links), moved none, and the
router got 1,109 nets::

   eco1: 294 cells added, 0 moved, 0 resized, 0 removed
   eco_route: 513 kept nets cross the 294 new or moved cells on M1 or M2
   eco_route: 1109 nets routed again, 823 of them had wires

The router's first pass left 3,175 violations, and its second pass was at
2,497 at half way when these records were written, 50 minutes after the
start. The run had not finished, so no routed database, sign-off or own
check of ECO 1 on flow-10 exists yet.
