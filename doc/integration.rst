Integration notes
=================

Ackee-MDP is delivered as a hard block for the cluster top, in a base revision and two late-change revisions that share one footprint and one pin map. This note lists what the cluster must provide and what it may rely on. The port behaviour is in the interface note.

Views
-----

``make views`` builds the hand-off views of a revision from its routed database into ``build/views/``. The database and the GDS are ``build/flow/final.odb`` and ``build/flow/final.gds`` unless ``VIEWS_DB`` and ``VIEWS_GDS`` name others, and the views are built again whenever the content of either changes. With ``-j4`` the build takes about two minutes.

.. list-table:: Hand-off views
   :header-rows: 1
   :widths: 30 38 32

   * - File
     - Use
     - Written by
   * - ``ackee_mdp.gds``
     - Layout with the macros as black boxes (the register-file macro has no drawn layout in the kit)
     - The flow's merged GDS, copied
   * - ``ackee_mdp.lef``
     - Abstract for the cluster floorplan
     - ``write_abstract_lef -bloat_occupied_layers``
   * - ``ackee_mdp.v``, ``ackee_mdp_pg.v``
     - Final netlist with scan, without and with the supply ports
     - ``write_verilog``, fill, decap and tap cells left out
   * - ``ackee_mdp_slow.lib``, ``ackee_mdp_typical.lib``, ``ackee_mdp_fast.lib``
     - Timing model of the block, one corner per file
     - ``write_timing_model``
   * - ``ackee_mdp_slow.spef``, ``ackee_mdp_typical.spef``, ``ackee_mdp_fast.spef``
     - Parasitics of the block
     - ``extract_parasitics``
   * - ``ackee_mdp_func.sdc``, ``ackee_mdp_shift.sdc``
     - The functional and scan-shift constraints of the block
     - ``flow/constraints/func.sdc`` and ``shift.sdc``, copied

The abstract and both netlists come from one OpenROAD session on the database. The abstract has every signal pin on the layer that the layout puts it on and the supply pins ``VDD`` and ``VSS`` on M9. Every layer that holds a shape, M1 to M9 included, is obstructed over the extent of the block's shapes.

Each corner is written in an OpenROAD session of its own, in which only that corner's Liberty is loaded. With the slow and the fast corner in one session, the fast model was given the slow corner's clock-to-output, which would hide hold misses at the top.

.. list-table:: Corners of the timing views
   :header-rows: 1

   * - Corner
     - Cell libraries
     - Conditions
   * - slow
     - SS, LVT, RVT and SLVT (the flow's ``SLOW_LIB_FILES``)
     - 0.63 V, 100 C
   * - typical
     - TT, LVT, RVT and SLVT
     - 0.70 V, 25 C
   * - fast
     - FF, LVT, RVT and SLVT (the flow's ``FAST_LIB_FILES``)
     - 0.77 V, 0 C

The register-file macro has only a typical view, and it is loaded at every corner, as in the flow. Each session extracts the routed database with the kit's extraction rules (``rcx_patterns.rules``, as the flow's final report does), writes the SPEF and reads it back. ASAP7 has one set of rules, so the three SPEF files hold the same RC.

The models are written from the functional SDC with its ``set_driving_cell`` and ``set_load`` lines removed. ``write_timing_model`` counts a clock port's driving cell into every arc, and a port load that had been timed in the session stayed in the model's pin capacitances and clock-to-output arcs. Note the following about the models:

* The clock-to-output, setup and hold arcs include the block's clock tree. The tree's insertion delay is given on ``core_clk`` and ``fabric_clk`` as ``min_clock_tree_path`` and ``max_clock_tree_path``.
* The models carry no OCV derate, because ``write_timing_model`` leaves the SDC's derates out. The top applies its own derates to the block's arcs.
* ``scan_en`` has no arc, because the functional SDC holds it low. The unread AHB inputs and the constant outputs have no arc either.
* ``VDD`` and ``VSS`` appear as plain input pins, as ``write_timing_model`` writes them.

The SDC files are the block's constraints as sign-off reads them. They source the sign-off tool's ``sdc.tcl``, because the port budgets count from the mean clock arrival at the block's registers.

``make check-views`` checks the views against each other and against the database. It fails unless the LEF's pins equal the netlist's ports in name and direction and lie on the database's layers, the LEF's size equals the die, the supply pins are on M9 and the GDS has its top cell and extent. Every Liberty file must have a pin for every port, the SDC's clocks as its clock pins, and an arc on every port but those named above. The fast model's worst clock-to-output must be at most 0.8 of the slow one's, and both SDC files must name only ports and pins of the netlist. ``make check-views-cases`` spoils one view at a time with the scripts in ``tests/cases/views/`` and passes only when the check fails on the line that the case is about.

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
