flow-12: reset distribution and timing margins, trial of the base
==================================================================

flow-12 was the first run of the base with the designed reset distribution,
a setup margin of 40 ps and the hold repair on the routed database. It ran in
a scratch checkout with the flow files of commits 0ca3c4b to fd04923 as they
were being written. Placement and the clock tree took 6 threads, routing 8,
the fix stage 4. It decided the fix stage's hold margin and found one fault
of the reset script. flow-13 is the recorded run of the same files.

Reset distribution
------------------

After global placement the reset reaches 900 gate inputs, 108 of them
behind the one inverter that synthesis left in its buffer tree. The script
found them through 80 buffers and inverters and built 6 trunk buffers, 5
branch buffers and 66 leaf buffers::

   reset_tree: core_rst_n reaches 900 sinks, 108 of them inverted, through 80 buffers and inverters
   reset_tree: slot 1: 266 sinks, 95 in core 1's half and 171 in core 5's, 159 north and 107 south
   reset_tree: 6 trunk buffers, 5 branch buffers and 66 leaf buffers; 7 trunk nets kept from repair

A first version treated the inverter as a sink. Behind it a net of fanout 10
crossed two slots, and the reset's worst path had -105.9 ps after placement.
Walking through inverters, with inverting leaves for those sinks, cured it.

The reset path's stages at the clock tree, SS (``make flow-report-cts``; release 1.0's flow was run again here to the clock tree for its column):

.. list-table:: Worst core reset path after the clock tree (ps)
   :header-rows: 1

   * - Stage
     - Release 1.0
     - flow-12
   * - Port and input buffer
     - 32 + 57 (BUFx12 RVT)
     - 34 + 32 (trunk buffer at the pin)
   * - Distribution to the reset gate
     - 393, four repair buffers of fanout 7 to 31, slews to 177 ps
     - 228 trunk (five stages to slot 3), 30 branch, 77 leaf
   * - Reset gate and logic to D
     - 32
     - 112 (AND2 of fanout 32, OA211)
   * - Slack
     - +28.6
     - +46.0

Sign-off's extraction could not read the 76 nets of the tree at the fix
stage: each net had its driver's name, which the written netlist cannot
hold, since Verilog keeps nets and instances in one name space. The nets now
end in ``_out`` (commit 2070d80). The trial's final database was renamed by
hand to go on, and flow-13 ran with the fixed script.

Margins
-------

With a setup margin of 40 ps, repair after the clock tree worked on 138
endpoints in 19 s, and the global-route repair found no setup endpoint under
the margin. At global route the worst setup slack was +49.4 ps at SS.

A hold margin of 20 ps at global route (tried in a run of the release 1.0
placement that was stopped) added about 4,300 hold buffers, +2.7% of cell
area, so the margin before routing stays at 10 ps. Sign-off's extraction of
the final database then gave:

.. list-table:: Hold endpoints at FF, global-route estimate and sign-off extraction (``make flow-hold-STAGE``)
   :header-rows: 1

   * - Endpoints under
     - Global route
     - Sign-off extraction
   * - 8 ps
     - 11
     - 27
   * - 10 ps
     - 45
     - 201 (59 input ports, 131 scan links, 10 macro pins, 1 scan input)
   * - 12 ps
     - 1,065
     - 1,379 (151 input ports, 1,191 scan links, 34 macro pins)

Repair stops at its margin, so about a thousand endpoints sit just above
10 ps at global route. Routing moved scan links by 0.6 ps on average (4.8 at
most), input ports by 1.3 ps (7.8 at most) and macro pins by 2.5 ps (5.0 at
most), and 201 endpoints fell under the goal. The input ports most affected
are ``coreN_wb_data``, ``coreN_rd*_addr`` and ``coreN_wait_thread`` of cores 4
and 5, whose registers are clocked late against the reference pin.

Before the global-route repair the SDC is now read again, so that the port
budgets count from the register that the route estimate puts nearest the
mean arrival. The repair then found 165 hold endpoints instead of 234.

Fix stage
---------

.. code-block:: none

   fix: least slew slack 0.7% and capacitance slack 30.6% of the limit
   fix: worst hold slack 5.2 ps, worst setup slack 72.9 ps
   [INFO RSZ-0046] Found 1381 endpoints with hold violations.
   fix: hold repair added 1340 cells
   eco_route: 2158 kept nets cross the 1340 new or moved cells on M1 or M2
   eco_route: 4837 nets routed again, 2158 of them had wires
   eco_route: attempt 1 routed in 37 minutes

A first try with a margin of 15 ps found 5,962 endpoints and had added
2,300 buffers when it was stopped. The router's passes on the 4,837 nets gave
10,001, 507, 260 and down to 0 violations in 37 minutes at 4 threads.
``make trace-nets TRACE_REVISION=fix`` counted 3,506 nets with new wires,
3,432 of them routed by ``eco_route``; the other 74 lie within 0.11 um of a
rerouted wire (66) or gained one patch (8). The 68 clock nets with a
non-default rule kept their shapes, but the router wrote them back without
their rule entries.

Sign-off of the trial
---------------------

The sign-off (4 jobs) passed every check but ``rebuilt`` (no views were built
in the trial) and ``record`` (the figures moved from release 1.0), and
``goals`` passed 7 of 7 with the two new goals among them.

.. list-table:: Base, release 1.0 (flow-11) and flow-12 (ps)
   :header-rows: 1

   * - Figure
     - Release 1.0
     - flow-12
   * - Setup, func, SS / TT / FF
     - +2.4 / +139.7 / +207.1
     - +74.5 / +211.6 / +280.7
   * - Hold, func and shift, SS / TT / FF
     - +26.1 / +14.4 / +5.0
     - +31.8 / +19.1 / +11.2
   * - Utilization, own check / sign-off
     - 48.4% / 49.06%
     - 48.8% / 49.52%
   * - Hold buffers after the tree, at global route, in the fix stage
     - 3,438 / not counted / 0
     - 3,648 / 142 / 1,340
   * - Static drop
     - 0.94%
     - 1.20%
   * - Power on the workload
     - 137.0 mW
     - 137.1 mW

Not checked in the trial: the late changes, the views and the project's own
checks. flow-13 ran them.
