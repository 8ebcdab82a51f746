Integration notes
=================

Ackee-MDP is delivered as a hard block for the cluster top, in a base revision and two late-change revisions that share one footprint and one pin map. This note lists what the cluster must provide and what it may rely on. The port behaviour is in the interface note.

Views
-----

``make views`` builds the hand-off views of a revision from its routed database.

.. list-table:: Hand-off views
   :header-rows: 1

   * - View
     - Use
   * - GDS
     - Layout with the macros as black boxes (the register-file macro has no drawn layout in the kit)
   * - LEF
     - Abstract for the cluster floorplan
   * - Liberty, slow and fast
     - Timing model of the block, one corner per file, each written in a session of its own
   * - Verilog netlist
     - Final netlist with scan
   * - SPEF
     - Parasitics of the block, slow and fast
   * - SDC
     - The functional and scan-shift constraints of the block

Rules for the cluster
---------------------

* The dispatcher clears every credit that it holds for the cluster whenever ``core_rst_n`` is asserted, because the block issues its initial credits again after a core reset.
* The cores' threads are reset with ``core_rst_n``. A thread must not wait across a core reset, because the reset marks every argument register full.
* The dispatcher may use a returned credit from the cycle after the ``msg_credit`` pulse.
* ``fabric_rst_n`` must be held for at least two ``fabric_clk`` cycles, so that the status handshake restarts cleanly.
* Both resets are synchronous. They are timed as inputs of their own clock and must come from a register of that clock.
* ``scan_en`` is held low in functional mode. It is also the test enable of every clock gate.
* ``coreN_wb_hold`` is low in the base revision. A core that is built for the first late change must keep its writeback stage while the hold is high.

Clocks
------

``core_clk`` and ``fabric_clk`` enter at the west edge. The block's own tree carries ``core_clk`` to the die centre and balances it to the four slots and the west end. The port budgets count from the mean clock arrival at the block's registers, and the Liberty views give the insertion delay that the cluster tree must allow for.

Power
-----

The block's supply pins are on M9. The static drop limit of 3% per rail is shared, because the drops of the block and of the cluster grid add at the cells. The block takes 2% from its M9 pins, and the cluster grid must keep its own drop up to the block's pins within 1%. M8 and M9 over the block carry only the block's mesh.

Pins
----

Cores 0 to 3 face the block's north edge and cores 4 to 7 its south edge. Each core's group is centred on the slot of its register files and runs west to east as read port 0, read port 1, writeback and wait. The link, the credits, the AHB-Lite slave, clocks, resets and scan are on the west edge, and the east edge has no pins. The flow's pin order file (``flow/pin_order.txt``) lists every pin in order and is the reference for the cluster's routing.
