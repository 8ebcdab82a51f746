Integration notes
=================

Ackee-MDP is delivered as a hard block for the cluster top, in a base revision and two late-change revisions that share one footprint and one pin map. This note lists what the cluster must provide and what it may rely on in each revision. The port behaviour is in the interface note.

Revisions
---------

Each revision is a routed database with its GDS, and its views are built from those two files and the block's SDC. The late changes are scripts on the routed base database, so the footprint, the pins and the clock tree are the same in all three.

.. list-table:: Revisions and their sources
   :header-rows: 1
   :widths: 12 30 30 28

   * - Revision
     - Database and GDS
     - Sign-off configuration
     - Function
   * - ``base``
     - ``build/flow/fix.odb``, ``fix.gds``
     - ``signoff/ackee_mdp.toml``
     - As in the interface note, ``coreN_wb_hold`` tied low, ``STALL`` reads as zero
   * - ``eco1``
     - ``build/eco1/final.odb``, ``final.gds``
     - ``signoff/ackee_mdp_eco1.toml``
     - Writeback hold (ECO 1)
   * - ``eco2``
     - ``build/eco2/final.odb``, ``final.gds``
     - ``signoff/ackee_mdp_eco2.toml``
     - Stall status in ``STALL[0]`` (ECO 2), ``coreN_wb_hold`` tied low

The committed views of all three revisions come from release 1.3's databases (flow-17, built stage by stage in the main checkout, and rebuilt equal from a fresh clone in one piece by flow-18). They are the base and the two late changes laid out on it by their scripts. The views of each revision were built with ``make views`` on its database, and its sign-off compared the committed files with them in the ``rebuilt`` check.

Views
-----

The views of a revision are built, checked and committed with these commands:

.. code-block:: sh

   make -j2 views REVISION=base          # build/views/base/
   make check-views REVISION=base
   make check-views-cases                # spoiled copies of the base views
   make views-commit REVISION=base       # small views into views/base/
   make views-timing REVISION=base       # port timing from the Liberty models

``REVISION`` is ``base`` (the default), ``eco1`` or ``eco2``, and ``VIEWS_DB`` and ``VIEWS_GDS`` still name another database. The views are built again whenever the content of the database, the GDS, the SDC or a script that writes them changes. With two jobs the build of the base views took 7 minutes.

.. list-table:: Hand-off views of one revision
   :header-rows: 1
   :widths: 30 34 26 10

   * - File
     - Use
     - Written by
     - Committed
   * - ``ackee_mdp.gds``
     - Layout with the macros as black boxes (the register-file macro has no drawn layout in the kit)
     - The revision's GDS, copied
     - no
   * - ``ackee_mdp.lef``
     - Abstract for the cluster floorplan
     - ``write_abstract_lef -bloat_occupied_layers``
     - yes
   * - ``ackee_mdp.v``, ``ackee_mdp_pg.v``
     - Final netlist with scan, without and with the supply ports
     - ``write_verilog``, fill, decap and tap cells left out
     - no
   * - ``ackee_mdp_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - Timing model of the block, one corner per file
     - ``write_timing_model``
     - yes
   * - ``ackee_mdp_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - Parasitics of the block
     - ``extract_parasitics``
     - no
   * - ``ackee_mdp_func.sdc``, ``ackee_mdp_shift.sdc``
     - The block's functional and scan-shift constraints, self-contained
     - ``scripts/views_sdc.py`` from ``flow/constraints/``
     - yes

The committed files are in ``views/REVISION/``. Each starts with a comment that names the make command and the database it was built from, and sign-off's ``rebuilt`` check compares them with a fresh build of the same revision (LEF and SDC byte for byte, Liberty within 1% or 0.5 ps). After a new database, the views are built and committed again with the commands above.

Abstract and netlists
~~~~~~~~~~~~~~~~~~~~~

The abstract and both netlists come from one OpenROAD session on the database. The abstract has every signal pin on the layer that the layout puts it on and the supply pins ``VDD`` and ``VSS`` on M9. Every layer that holds a shape, M1 to M9 included, is obstructed over the extent of the block's shapes.

Timing models
~~~~~~~~~~~~~

Each corner is written in an OpenROAD session of its own, in which only that corner's Liberty is loaded. With the slow and the fast corner in one session, the fast model was given the slow corner's clock-to-output, which would hide hold misses at the top.

``write_timing_model`` writes the timing groups of ``scan_en``, which has arcs to both clocks, in an order that changed between two sessions on the same database (flow-11's first base sign-off failed ``rebuilt`` on it). ``scripts/liberty_order.py`` therefore sorts the timing groups of every pin by related pin and timing type, and refuses a file whose group structure it cannot read (``make liberty-order-case``).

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

The register-file macro has only a typical view, and it is loaded at every corner, as in the flow. Each session extracts the routed database with the kit's extraction rules (``rcx_patterns.rules``), writes the SPEF and reads it back. ASAP7 has one set of rules, so the three SPEF files hold the same RC.

The models are written from the functional SDC with its ``set_driving_cell`` and ``set_load`` lines removed, because ``write_timing_model`` counts a clock port's driving cell into every arc, and a port load that had been timed in the session stayed in the model's pin capacitances and clock-to-output arcs. Note the following about the models:

* The clock-to-output, setup and hold arcs include the block's clock tree. The tree's insertion delay is given on ``core_clk`` and ``fabric_clk`` as ``min_clock_tree_path`` and ``max_clock_tree_path``.
* ``VDD`` and ``VSS`` appear as plain input pins, as ``write_timing_model`` writes them.
* ``scan_en`` is left free while the models are written, although the functional SDC holds it low, so that it has setup and hold arcs to both clocks. On flow-09's database this changed no other arc of the fast model. Its setup arc is longer than the core period, because the flow leaves its setup unrepaired. It changes only while the 10 ns shift clock runs.
* The unread AHB inputs and the constant outputs have no arc, and neither has ``coreN_wb_hold`` in the base and ECO 2 revisions.

Constraints
~~~~~~~~~~~

The block's own SDC files source the sign-off tool's ``sdc.tcl``, because the port budgets count from the mean clock arrival at the block's registers, and its ``at_mean_arrival`` procedure finds the register clock pin nearest that mean once the tree is built. The delivered SDC files need no such file. ``make views`` loads the slow, typical and fast corners together on the routed database with its SPEF, reads the block's SDC, and writes it again with that choice as a plain ``-reference_pin``, with the clocks propagated and with the flow's own branches resolved as at sign-off (``scan_en`` held low in the functional mode and high in the shift mode). The header of each file names the two reference pins and how far each lies from the mean arrival.

.. list-table:: Reference pins of the base views (release 1.3, flow-17's database)
   :header-rows: 1

   * - Mode
     - Clock
     - Reference pin
     - From the mean, worst corner
   * - func
     - ``core_clk``
     - ``u_slice_5.u_staging.g_entry[1].words_q[65]$_DFF_P_/CLK``
     - 0.1 ps
   * - func, shift
     - ``fabric_clk``
     - ``u_ahb.status_q[106]$_SDFFE_PN0P_/CLK``
     - 0.2 ps
   * - shift
     - ``core_clk``
     - ``u_slice_7.u_full_empty.full_q[2]$_SDFF_PN1_/CLK``
     - 0.2 ps

Sign-off chooses the pin in a session for each corner, so its pin can differ from the delivered one. Both lie within 0.5 ps of the mean, so the budgets agree within about a picosecond.

Checks
~~~~~~

``make check-views`` checks the views against each other and against the database. It fails unless the LEF's pins equal the netlist's ports in name and direction and lie on the database's layers, the LEF's size equals the die, the supply pins are on M9 and the GDS has its top cell and extent. Every Liberty file must have a pin for every port, the SDC's clocks as its clock pins, and an arc on every port but those named above. The fast model's worst clock-to-output must be at most 0.8 of the slow one's. Both SDC files must name only ports and pins of the netlist, and neither may source a file, call ``at_mean_arrival`` or read the flow's settings. ``make check-views-cases`` spoils one view at a time with the scripts in ``tests/cases/views/`` and passes only when the check fails on the line that the case is about.

The views of flow-13's databases pass all 30 lines of ``make check-views`` in each revision (base, ECO 1 and ECO 2), and so do ECO 2's views of eco2-03. In flow-14's sign-offs of the three revisions the committed views passed the ``rebuilt`` check against the built ones. On flow-09's database each of the 11 cases failed on its own line, and with a spoiled LEF and a slow model whose insertion delay was raised by 30 ps the ``rebuilt`` check failed on both files. On the release 1.1 views of all three revisions (the databases of flow-14) ``make check-views-cases`` ran the 11 cases again, and each failed the check on its own line.

Port timing
-----------

The table gives the port timing as the cluster sees it in the Liberty models, from ``make views-timing REVISION=base`` on release 1.3's database (flow-17); release 1.2's figures (flow-15) differ by up to 54 ps (``scan_out[15]``). Every figure is counted from the clock edge at the block's clock pin, so it includes the block's clock tree. A negative setup time means that the data may arrive after the edge at the pin, because the tree delays the capturing registers. Setup and hold are the worst of the group's ports, and clock-to-output gives the group's range at 5 fF.

.. list-table:: Port timing of the base revision in ps (slow / typical / fast)
   :header-rows: 1
   :widths: 30 14 28 28

   * - Ports
     - Clock
     - Setup / clock-to-output
     - Hold
   * - Read requests (``rd*_valid``, ``rd*_addr``)
     - ``core_clk``
     - -196 / -166 / -144
     - 289 / 226 / 189
   * - Read results (``rd*_data``, ``rd*_not_ready``)
     - ``core_clk``
     - 467-541 / 345-397 / 275-315
     -
   * - Writebacks and waits
     - ``core_clk``
     - -142 / -123 / -110
     - 304 / 230 / 190
   * - Message beats (``msg_valid``, ``msg_header``, ``msg_words``)
     - ``core_clk``
     - -197 / -163 / -143
     - 287 / 226 / 192
   * - Credits (``msg_credit``)
     - ``core_clk``
     - 500-617 / 374-444 / 300-345
     -
   * - ``core_rst_n``
     - ``core_clk``
     - 90 / 88 / 91
     - 272 / 214 / 179
   * - AHB inputs
     - ``fabric_clk``
     - 46 / 16 / 3
     - 48 / 50 / 50
   * - AHB outputs
     - ``fabric_clk``
     - 255-810 / 190-576 / 153-470
     -
   * - ``fabric_rst_n``
     - ``fabric_clk``
     - 72 / 36 / 19
     - 42 / 46 / 49
   * - ``scan_en``
     - both
     - 4356 / 3157 / 2623
     - 279 / 209 / 171
   * - ``scan_in[0:14]``
     - ``core_clk``
     - -181 / -134 / -105
     - 308 / 228 / 186
   * - ``scan_out[0:14]``
     - ``core_clk``
     - 530-781 / 391-572 / 312-452
     -
   * - ``scan_in[15]``
     - ``fabric_clk``
     - -11 / -22 / -29
     - 41 / 47 / 50
   * - ``scan_out[15]``
     - ``fabric_clk``
     - 362-364 / 270-272 / 217-220
     -

.. list-table:: Clock insertion delay of the base revision in ps (min-max)
   :header-rows: 1

   * - Clock
     - slow
     - typical
     - fast
   * - ``core_clk``
     - 314-412 (estimate)
     - 239-314
     - 197-261 (estimate)
   * - ``fabric_clk``
     - 103-128
     - 82-107
     - 69-95

No port arc passes through a register-file macro: the only port with a path to a macro pin is ``core_clk``, and no output is driven from one. The macros' clock pins are sinks of the ``core_clk`` tree and load it with the typical view's pin capacitance at every corner, so the slow and fast ``core_clk`` insertion delays are estimates. Every other figure above rests on the cell libraries of its own corner.

The core ports leave a window of 95 to 140 ps at the slow corner between setup and hold (79 to 132 ps in release 1.1), measured at the block's clock pin. The cluster's tree must therefore deliver ``core_clk`` to the block's pin earlier than to the cores' registers, by about the block's own insertion delay.

In release 1.1, ECO 2's views (``make views-timing REVISION=eco2`` on its layout of eco2-03, the same database as flow-14's; not measured again on release 1.2) differ from the base by 2 ps or less, except at the AHB ports, ``fabric_rst_n`` and ``scan_en``. ECO 2 put hold buffers in front of fabric-clock registers, among them ``u_ahb.word_q[0]`` behind ``ahb_haddr[2]`` (eco2-03 record), so some of these inputs must arrive earlier:

.. list-table:: Port timing of ECO 2 where it differs from the base by more than 2 ps (slow / typical / fast, ps)
   :header-rows: 1

   * - Ports
     - Base
     - ECO 2
   * - AHB inputs setup
     - 54 / 25 / 10
     - 62 / 32 / 16
   * - AHB outputs clock-to-output
     - 240-745 / 178-558 / 142-448
     - 245-764 / 182-572 / 145-460
   * - ``fabric_rst_n`` setup, hold
     - 93 / 54 / 33, 36 / 37 / 38
     - 121 / 72 / 46, 32 / 38 / 40
   * - ``scan_en`` setup, hold
     - 4408 / 3152 / 2608, 301 / 221 / 177
     - 4407 / 3149 / 2605, 298 / 217 / 173

In release 1.1, ECO 1's views (``make views-timing REVISION=eco1`` on its layout on flow-13's database; not measured again on release 1.2) differ from the base by 2 ps or less, except at the ports below. ECO 1 gives ``coreN_wb_hold`` a clock-to-output arc, and the writeback and wait inputs now also feed the hold logic, so they must arrive earlier:

.. list-table:: Port timing of ECO 1 where it differs from the base by more than 2 ps (slow / typical / fast, ps)
   :header-rows: 1

   * - Ports
     - Base
     - ECO 1
   * - Writebacks and waits setup
     - -185 / -160 / -142
     - -61 / -76 / -80
   * - ``coreN_wb_hold`` clock-to-output
     - no arc (tied low)
     - 508-545 / 375-401 / 300-320
   * - Read results clock-to-output
     - 491-584 / 364-424 / 292-340
     - 491-581 / 364-423 / 292-340
   * - ``core_rst_n`` setup
     - 53 / 46 / 51
     - 62 / 48 / 50
   * - ``scan_en`` setup
     - 4408 / 3152 / 2608
     - 4422 / 3163 / 2618

With ECO 1 the writeback and wait inputs must be stable 124 ps earlier at the slow corner than in the base (setup -61 ps against -185 ps at the block's clock pin, the worst of the 360 ports), 84 ps earlier at the typical corner and 62 ps earlier at the fast one. Their hold is unchanged. The cores' writeback and wait outputs therefore have about 124 ps less of the cycle with ECO 1.

Models and what they leave out
------------------------------

* The models carry no OCV derate, because ``write_timing_model`` moves the SDC's derates aside while it writes. The cluster must apply its own derates to the block's arcs. The block's sign-off uses 5% early and late on cells and nets, and 10% on the register-file macro.
* The shift mode has no model of its own. At the tester's 10 ns shift clock the cluster can time shift from the netlist, the SPEF and ``ackee_mdp_shift.sdc``.

Rules for the cluster
---------------------

Resets
~~~~~~

* Both resets are synchronous and active low. They are timed as inputs of their own clock and must come from a register of that clock.
* ``core_rst_n`` is budgeted 400 ps after the clock edge at the block's reference pin, and ``fabric_rst_n`` 1250 ps.
* ``fabric_rst_n`` must be held for at least two ``fabric_clk`` cycles. ECO 2's stall clear handshake needs this, so that a clear request that the reset cuts short has been answered in the core domain before the clear's acknowledge is sampled again.
* At power-up, ``core_rst_n`` must be low for at least two ``fabric_clk`` cycles, and ``fabric_rst_n`` must stay low until at least the third ``fabric_clk`` edge after the first ``core_clk`` edge at which ``core_rst_n`` is low. The status copy holds its power-up contents until the core reset has passed its synchronizer and cleared it, and the rule places the first ``CORE_STATUS`` read after that. A shorter core reset can pass unseen in the fabric domain. Apart from this rule the status snapshots do not depend on the fabric reset.
* The dispatcher clears every credit that it holds for the cluster whenever ``core_rst_n`` is asserted, because the block issues its initial credits again after a core reset.
* The cores' threads are reset with ``core_rst_n``. A thread must not wait across a core reset, because the reset marks every argument register full.

Link and test
~~~~~~~~~~~~~

* The dispatcher may use a returned credit from the cycle after the ``msg_credit`` pulse.
* ``scan_en`` is held low in functional mode. It is also the test enable of every clock gate.

ECO 1, writeback hold
~~~~~~~~~~~~~~~~~~~~~

``coreN_wb_hold`` is low in the base and ECO 2 revisions. With ECO 1, a core that sees it high must do the following:

* keep the writeback and the wait of that cycle and present them again in the next cycle, because the block ignores ``wb_valid`` and ``wait_valid`` in a hold cycle;
* replay every read that returns not-ready, which in a hold cycle includes a read of the held writeback's register and of a0-a7 of the held wait's thread.

This contract waits on the core team's approval. The ECO 1 revision must not go into a cluster whose cores do not honour it, because a writeback or wait presented in a hold cycle and not presented again is lost.

ECO 2, stall status
~~~~~~~~~~~~~~~~~~~

ECO 2 gives firmware one bit, ``STALL[0]`` at address 0x04, which is 1 when a read port of any core has returned not-ready since the bit was last cleared. Firmware uses it as follows:

* A read returns the bit. Bits 31:1 read as zero.
* A write of 1 to bit 0 clears it, and a write of 0 has no effect. The clear acts in the core domain two to three core cycles (at most 1.3 ``fabric_clk`` cycles) after the end of its data phase, and a stall up to then is cleared with it. A stall in the same core cycle as the clear wins, so the bit stays set.
* A clear written while an earlier clear's handshake is still under way is held until that handshake ends. It then acts up to 8.3 ``fabric_clk`` cycles after the end of its own data phase, and a stall in that time is cleared with it.
* A read shows the clear if its address phase is sampled at the third ``fabric_clk`` edge after the end of the clear's data phase or later, or at the tenth edge or later for a held clear. An earlier read may still return 1, because the clear crosses to the core domain and the bit crosses back. Firmware must not take such a read as a new stall.
* A clear written in the first ``fabric_clk`` cycle after a fabric reset acts one fabric cycle later, up to 2.3 ``fabric_clk`` cycles after the end of its data phase, and a read shows it from the fourth edge.
* A core reset clears the bit. The bit's synchronizer is reset by neither reset, so a fabric reset alone leaves the bit as it was and a read in the first cycle after it returns the bit.

Clocks
------

``core_clk`` and ``fabric_clk`` enter at the west edge. The block's own tree carries ``core_clk`` to the die centre and balances it to the four slots and the west end. The port budgets count from the mean clock arrival at the block's registers, and the Liberty models give the insertion delay that the cluster tree must allow for.

Power
-----

The block's supply pins are on M9. The static drop limit of 3% per rail is shared, because the drops of the block and of the cluster grid add at the cells. The block takes 2% from its M9 pins, and the cluster grid must keep its own drop up to the block's pins within the remaining 1%. M8 and M9 over the block carry only the block's mesh.

Pins
----

Cores 0 to 3 face the block's north edge and cores 4 to 7 its south edge. Each core's group is centred on the slot of its register files and runs west to east as read port 0, read port 1, writeback and wait. The link, the credits, the AHB-Lite slave, clocks, resets and scan are on the west edge, and the east edge has no pins. The flow's pin order file (``flow/pin_order.txt``) lists every pin in order and is the reference for the cluster's routing.

Open points
-----------

* The models carry no OCV derate (see above).
* Hold at the fast corner is +12.0 ps inside the base, +11.5 ps inside ECO 1 and +10.9 ps inside ECO 2 (release 1.3, flow-17), over the goal of 10 ps that leaves room for flat timing, which has been seen to read hold inside a block 4 to 6 ps worse than the block alone. That room is 0.9 to 2.0 ps: a cluster that times the block flat may find hold misses inside it.
* The ``core_rst_n`` port budget of 400 ps is met with +60.2 ps at SS in the base (flow-17), the base's worst setup path. The reset is distributed by a buffer trunk along the row (specification, Reset distribution), so its arrival at the far slot lags the west end by about 200 ps at SS, which the budget covers.
* The ECO 1 hold contract waits on the core team's approval.
