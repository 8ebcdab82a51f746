Ackee-MDP specification
=======================

Ackee-MDP is the register-file message delivery port of one RPC core cluster in a 4 x 200 Gb/s SmartNIC. The cluster has eight eight-thread RV32 cores, four on each side of the block, and the block holds their register files. The NIC dispatcher writes the arguments of an incoming RPC straight into the a0-a7 registers of a thread that waits for one, so the thread starts with its arguments in place and never copies them from memory.

The block is one flat ASAP7 block of about 50,000 placed cells and 16 register-file macros, closed at 937.5 MHz at the slow corner (SS, 0.63 V, 100 C). What is seen at the ports and registers is specified in the interface note, which is the reference for verification. This note gives the structure, the pipelines, the floorplan, the clocking and the budgets behind it.

Clocks and rates
----------------

A 200 Gb/s port fills 256-bit beats at 781.25 MHz. The core clock runs 1.2 times faster, at 937.5 MHz (1.0667 ns), so that the margin covers header beats. Line rate is therefore 781.25 / 937.5 = 0.833 beats per core cycle, and the sustained workload must accept at least 834 messages per 1,000 cycles.

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Period, functional
     - Period, scan shift
     - Domain
   * - ``core_clk``
     - 1.0667 ns
     - 10 ns
     - everything but the AHB slave
   * - ``fabric_clk``
     - 2.5 ns
     - 10 ns
     - AHB slave, asynchronous to ``core_clk``

There are two modes, functional (``scan_en`` low) and scan shift (``scan_en`` high, both clocks at 10 ns).

Structure
---------

The block is built from one module per unit. A core slice holds everything of one core, and eight slices sit in four slots along the block.

.. list-table:: Units
   :header-rows: 1

   * - Module
     - Instances
     - Function
   * - ``ackee_mdp``
     - 1
     - Top. Ties ``coreN_wb_hold`` and ``scan_out`` low before scan insertion.
   * - ``mdp_ingress``
     - 1
     - Link input register, header checks, zero fill, per-core credit counts and credit return registers.
   * - ``mdp_ahb_slave``
     - 1
     - AHB-Lite slave, enables, status snapshot handshake.
   * - ``mdp_sync``
     - per crossing bit
     - Two-flop synchronizer.
   * - ``mdp_core_slice``
     - 8
     - One core's staging, picker, write arbiter, full/empty bits, two read pipes and two banks.
   * - ``mdp_staging``
     - 8
     - ``STAGING_DEPTH`` message entries in arrival order, one clock gate per entry.
   * - ``mdp_picker``
     - 8
     - Assigns staged messages to waiting threads and requests their row writes.
   * - ``mdp_write_arbiter``
     - 8
     - Write stage of both copies. Writeback first, then message pairs.
   * - ``mdp_full_empty``
     - 8
     - Full bits of a0-a7 and wait bits of every thread.
   * - ``mdp_read_pipe``
     - 16
     - Operand read pipeline with write-through and not-ready.
   * - ``mdp_regfile_bank``
     - 16
     - Wrapper of one ``fakeregfile_128x64`` macro with its read and write clock gates.
   * - ``mdp_clock_gate``
     - 56 at depth 3
     - Wrapper of the kit's integrated clock gate. Its test enable is ``scan_en``.

``STAGING_DEPTH`` sets the messages per core. The plan was three, and two to four were acceptable after trial synthesis. The value chosen and the cell count behind it are in the run records.

Register file organisation
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each core's 8 x 32 x 32-bit file is one 128 x 64 macro, and each read port has its own copy, as in the replicated banks of *The MS-Processor's Register File Timing and Power Evaluation*, Section 1. A row holds an even/odd register pair of one thread. Writes go to both copies through one write stage. The write address reaches the block one cycle before the data and the write is masked by halves, following *A Low Power 200 MHz Multiported Register File for the Vector-IRAM chip*, Section 2.2, which also describes the write-through that lets a read see a write of the same cycle. The macro itself has no write-through, so the read pipe provides it.

Pipelines
---------

Cycle 0 is the cycle in which a request is at the pins, and edge *k* ends cycle *k-1*.

.. list-table:: Pipelines
   :header-rows: 1

   * - Edge
     - Operand read
     - Writeback
     - Message
   * - 1
     - Address and valid registered at the pin edge
     - Register number registered
     - Beat registered at the west edge
   * - 2
     - Address registered beside the macro. Full bit, x0 and argument flags registered, with the changes of this edge forwarded.
     - Data taken from the pins into the write stage, port granted, full bit set
     - Beat written into the core's staging entry
   * - 3
     - Macro samples the address. Write-through hit and data registered.
     - Macro write
     - Picker assigns the message to a thread
   * - 4
     - Result registered at the pin edge
     -
     - First pair granted. Later pairs at edges 5 to 7.

The path from the macro's read data through the half select, the write-through multiplexer and the zero gating to the output register has one cycle. It is the block's defining path. Because the cores fix the read latency at four cycles, no stage can be added to it.

Full bits are set when a pair or writeback is granted, one edge before the macro write, and the lookup at edge 2 of a read includes the changes made at that same edge. A read therefore never sees a full bit ahead of its data. The write that goes with a grant at edge 2 of the read lands at edge 3, in the same edge as the macro read, and the write-through register supplies it.

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

A message takes four write slots. A core whose writebacks use half of its cycles has four slots free in eight cycles, so it absorbs one message in about eight cycles, and eight cores absorb about one message per cycle. This holds only if the picker has the next message and thread ready when the last pair of the current one is granted. With one idle slot between messages a core would need ten cycles per message, and the block would accept about 800 messages per 1,000 cycles, below line rate. The picker therefore holds a current and a next message.

In the sustained workload the dispatcher sends a beat of one to eight words, chosen at random, in every cycle in which it holds a credit, taking the eight cores in turn and skipping those without credit, while each core writes back in half of its cycles (to a0-a7 of a random thread in one writeback of ten, otherwise to x1-x9 or x18-x31) and, in half of its cycles, makes a random thread wait again that neither waits nor holds a message.

With a thread waiting and no writebacks, a beat at the pins in cycle 0 is picked at edge 3 and its pairs are granted at edges 4 to 7. The last pair is visible to a read requested in cycle 5, against the limit of cycle 9.

Each core stages up to ``STAGING_DEPTH`` messages, and its credit loop decides how many it can have in flight. A freed entry's credit is pulsed two cycles after the free edge, and the dispatcher may use it one cycle later. With three entries per core and eight cores, the credit loop is never the limit under the sustained workload.

Resets
------

Both resets are synchronous and active low. They are timed as inputs of their own clock and reach the control registers of their own domain directly, with no synchronizer, so that every port accepts a transfer in the first cycle after release. The core reset also resets the fabric side of the status handshake, through a synchronizer (see Clock-domain crossings). Data registers and the macros have no reset.

A core reset alone clears the core domain's control state (staging, credits, picker, wait and full bits, error bits, enable synchronizers) and issues initial credits again while the enable stays set. The fabric domain's copy of the status then reads as zero, which is the reset state of every field, until a snapshot taken after the release has been copied. The dispatcher must clear its own credits for the cluster with the same reset, because credits that it still held would otherwise exceed the free entries. A fabric reset alone clears the enables and the AHB slave's transfer state, and the status snapshots go on through it. The core domain keeps its counts and staged messages, and initial credits are not issued again when firmware sets the enables, because the core domain still holds them. The interface note lists every effect.

Clock-domain crossings
----------------------

.. list-table:: Crossings
   :header-rows: 1

   * - Signal
     - From, to
     - Scheme
   * - Enable of each core (8)
     - fabric, core
     - Two-flop synchronizer per bit, reset by the core reset. The enable is a level and a late change by one cycle is harmless.
   * - Status request
     - fabric, core
     - Two-flop synchronizer. The core side captures a snapshot on its rising edge.
   * - Status acknowledge
     - core, fabric
     - Two-flop synchronizer.
   * - Core reset, for the status handshake
     - core, fabric
     - Two-flop synchronizer (``u_core_reset_sync``), fed from a core-domain register of ``core_rst_n`` beside the snapshot.
   * - Status snapshot (8 x 16 bits)
     - core, fabric
     - Held data. The fabric side copies it only while request and synchronized acknowledge are both high, and the core side changes it only on a new request, so it is stable whenever it is copied.

The core side of the handshake (its request synchronizer, the acknowledge flop and the hold registers) is reset by neither reset, so no reset moves a handshake in progress. The fabric side (the request, the acknowledge synchronizer and the status copy) is reset by the synchronized core reset, stretched to at least two fabric edges, and not by the fabric reset. The request resets to 0 and the acknowledge synchronizer to 1, so after a reset the request is raised again only once the acknowledge of the earlier request has been seen low. The stretch lets a request that the reset cut short be answered in the core domain before the acknowledge is sampled again. The hold registers change only when a new request is seen, so they are stable while they are copied. Every crossing path is bounded by one core period with ``set_max_delay`` and has no hold check.

Floorplan
---------

The outline is a rectangle of about 345 x 69 um between the two core rows, with the core area set at 46% utilization of standard cells and macros. It is fixed at RTL freeze from the measured area. On the frozen core the synthesized cells and the macros fill 45.6%, and the clock tree, hold, repair and port buffers bring the final database to 48.8% (flow-13, with 1,340 hold buffers from the repair on the routed database; 48.4% in release 1.0), inside the band of 46% within 3 points. The 165 um2 of well taps are not counted here; with them the final figure is 49.5%. The area breakdown record gives each class.

.. list-table:: Area estimate at ``STAGING_DEPTH`` = 3
   :header-rows: 1

   * - Item
     - Estimate
   * - Staging flops, 8 x 3 x 256
     - 2,300 um2
   * - Other flops, about 2,600
     - 950 um2
   * - Logic, about 30,000 cells
     - 2,400 um2
   * - Clock, repair and hold buffers
     - 700 um2
   * - 16 macros of 8.36 x 33.6 um
     - 4,494 um2
   * - Total, and core at 46%
     - 10,800 um2, 23,500 um2

Macros are 33.6 um tall and the core about 69 um, so they stand in one row across the centre line with a band of about 17.7 um above and below. The core is split into four slots west to east behind a west end of about 20 um. Slot *s* holds core *s* (north) and core *s+4* (south).

* Each core's two copies face each other across a shared pin channel, so that the write nets reach both copies with short stubs. The macro's read data pins lie in the lower third of its pin edge, so north copies are flipped in y (MX and R180) to bring them nearest the north edge, and south copies are R0 and MY.
* The north band holds, from the edge inwards, core *s*'s pin registers, its staging buffer under the north branch of the message bus, and its read pipes and full/empty bits. The south band holds the same for core *s+4*.
* The message bus splits at the west end into a north and a south branch of 273 wires each, running east along the bands on M4 and M6. Operand and writeback wires cross the bus band on vertical layers to reach the macros.
* Between facing copies the macro row keeps each core's picker, write arbiter, write stage and write-through registers. The channel is kept for routing and hold buffers by a soft placement blockage. M6 over the macro row is the only horizontal layer there, so it carries no power strap.
* The west end holds the ingress, the credit registers, the AHB slave, the synchronizers and the clock roots.
* Free sites are left near every write arbiter and at the west end for the two late changes.

Signal routing uses M1 to M7, and power uses M8 and M9. Macro pins are on M4, so the channels are reached from M5.

Clock distribution
------------------

``core_clk`` enters at the west edge and is carried to the centre of the die, where a balanced tree feeds one tap per slot and one for the west end with equal delay. The tree builder works below the taps. Sign-off holds registers on port paths within 5% of the period (53 ps) of their mean clock arrival at every corner. A linear trunk from the west pin would reach the four slots at about +27, +64, +100 and +137 ps, which puts the west-end registers about 61 ps early and slot 3 about 71 ps late, so it is not used.

Macro clock pins sit behind clock gates and are scheduled early on purpose. The read path starts at the macro, so an early macro clock gives it time, and the macro inputs need 50 ps of hold that an early capture clock makes harder to meet only by the same amount. ``fabric_clk`` is a small tree at the west end.

.. list-table:: Levels from the clock pin to a register, core_clk
   :header-rows: 1

   * - Branch
     - Levels
     - Registers
   * - Trunk
     - Pin, four BUFx12f stages on the centre line, root
     - Every register
   * - Balanced tree
     - West or east node, then a tap, a gate buffer, a port buffer or an early macro buffer in each region, with BUFx2 delays ahead of the early ones
     - Every register
   * - Tap
     - Two or three tree-builder levels, leaves of up to 30 sinks
     - About 3,000 registers without a clock gate
   * - Gate buffer
     - The staging entry's clock gate, then two or three tree-builder levels
     - 6,144 staging registers behind 24 gates
   * - Port buffer
     - Two or three tree-builder levels
     - About 420 input-port registers, scheduled early
   * - Early macro buffer
     - The macro port's clock gate
     - 32 macro clock pins

The gated branches hold two thirds of the registers and set the insertion delay, so every level taken off them comes off the whole tree. The target at SS is therefore the trunk and the balanced tree to a region's buffer (about 270 ps on sign-off's extraction, where release 1.1's macro clock gates see their clock), the gate, and three tree levels of about 27 ps each, which gives about 390 ps. Release 1.1 had a mean of 437 ps with 16 levels, because the tree builder put two more levels between each gate buffer and its 6 to 9 gates, and the taps and gate buffers took up to four BUFx2 delays to match. A BUFx12f drives those gates directly over a slot (about 25 fF), so the gate buffers are no longer given to the tree builder.

The trunk keeps four stages of about 45 um. Its clock nets are routed on M4 to M7 with the default rule, like every clock net. A stage takes about 24 ps at SS, of which the wire's own RC is about 3 ps, so a double-width rule would save about 6 ps over the trunk and bring the spacing violations that the tree's non-default rules caused at routing in earlier releases. Two longer stages were tried and saved nothing, because the pin's modelled driver then charges 100 um of wire (clock tree experiments record).

Leaf clusters are sized from the slew limit at the clock pins, which sign-off sets at 60 ps at TT. The tree builder caps a leaf's load at a fraction of the cap limit of its largest buffer (369 fF for BUFx8 and BUFx12f), a hundredth by default. That is 3.7 fF, about 7 clock pins of 0.49 fF with their wire, which is what release 1.1 had (mean leaf fanout 7.2, largest 14). At a tenth the cap allows 37 fF, so the limits that bind are the ones we set directly: 30 sinks (15 fF of pins and about 25 um of wire) and 30 um across, about a fifth of a slot. A BUFx8 leaf so loaded has about 36 ps of slew at SS and less at TT, and the tree needs about 600 cells in place of about 1,550.

Routing adds to some leaves what the placement estimate does not see. On flow-16's routed base one leaf of ``u_slice_3``'s staging entry 0, behind its clock gate, reached 62 ps at TT on five pins, where the tree step's estimate had every register pin under 52 ps. The fix stage therefore times the routed database at TT alone, with sign-off's typical extraction, and swaps the driver of every clock net with a register pin over 57 ps (95% of the limit) to its next drive strength before it repairs hold.

Input-port registers are scheduled early. The input budgets count from the registers' mean clock arrival, with a minimum delay of 0, so hold at an input register sees its own late latency against the reference's early latency. With 5% derate on each side that is about a tenth of the latency, about 26 ps at FF, before uncertainty and the flop's hold time, and release 1.1 made it up with 2,899 hold buffers on the inputs. The clock tree step therefore picks the registers that a data input reaches with under 35 ps of hold at FF on ideal clocks and puts them on a port buffer in their region. Their tree is balanced to the latest group less a tenth of its latency at SS, about 45 ps, and since every branch scales alike between corners the advance stays about a tenth of the latency at FF. A register is left on the tap if one of its own functional paths has under 45 ps of hold at FF, which is the advance at FF (about 27 ps), the 10 ps goal and about 8 ps of skew within a tap. Scan links are not counted there, because the chains are ordered by clock leaf after the tree. The registers whose outputs reach a macro's write data within a few gates stay on the taps for this reason. The advanced registers stand about 36 ps before the mean at SS, inside the 53 ps window, and are listed to sign-off as offsets with this reason. Output-port registers are not moved, because output hold took no buffers in release 1.1.

Measured after the tree on release 1.2's base (``make clock-report`` on flow-15's routed database with sign-off's extraction; flow-15 record):

.. list-table:: Clock plan against release 1.2, core_clk
   :header-rows: 1

   * - Figure
     - Plan
     - Release 1.2 (release 1.1)
   * - Register insertion delay at SS, mean
     - about 390 ps
     - 417.8 ps (436.6)
   * - Levels from the pin to a register
     - trunk, balanced tree, region buffer, gate, three tree levels
     - 14 (16)
   * - Tree buffers
     - about 600
     - 555, 105.4 um2 (1,521, 280.8 um2)
   * - Leaf fanout, mean and largest
     - up to 30
     - 22.2 and 30 (7.2 and 14)
   * - Macro clock pins against the registers' mean at SS
     - early
     - 10.3 ps after it (13.3 ps before it)
   * - Listed input-port registers against the mean, SS and FF
     - about 36 and 27 ps before it
     - 24.1 and 12.5 ps before it

The insertion delay misses its target by about 28 ps: the larger leaves have longer wires than the three levels of 27 ps allowed for. The macro branch was not changed, so the macro clock pins, which led the registers by 13 ps in release 1.1, now lag them by 10 ps, and the macros' 50 ps input hold takes more buffers. The listed registers include 75 that the tree step kept on the taps for their onward hold, and the advance at FF is about half of the derivation above; why the advance does not scale between corners as derived has not been found. These are open (README).

Reset distribution
------------------

``core_rst_n`` leaves a register of the cluster's reset controller and is budgeted 400 ps after the clock edge at the block's reference pin. Synthesis turns it into about 900 gate inputs of the synchronous resets (one inverter in the netlist makes 108 of them active high), spread over the whole row. After global placement they fall into the regions below.

.. list-table:: Core reset sinks after global placement (flow-12)
   :header-rows: 1

   * - Region
     - Sinks
     - West half (core *s*)
     - East half (core *s+4*)
   * - West end
     - 17
     - -
     - -
   * - Slot 0
     - 271
     - 176
     - 95
   * - Slot 1
     - 266
     - 95
     - 171
   * - Slot 2
     - 94
     - 64
     - 30
   * - Slot 3
     - 252
     - 166
     - 86

The reset is distributed by a tree built after global placement and before any timing repair. A trunk of BUFx12f buffers runs along the row from the west pin, with one buffer at the pin and one at the sink centroid of each region in x. Each trunk buffer drives the next one and its region's branch buffer (BUFx12f), which is placed at the region's sink centroid. The branch drives leaf buffers (BUFx4f, or INVx4 for the active-high sinks), each placed at the centroid of a cluster of at most 16 sinks. The script finds the sinks by walking the reset net through buffers and inverters, so it names no instance. The trunk nets are marked dont-touch, so neither repair puts a buffer or a hold delay on them. Hold delay for sinks whose clock comes late goes on their branch and leaf nets.

The budget at SS follows from the period. Of 1,066.7 ps, the input delay takes 400 ps, the setup uncertainty 30 ps and the flop's setup about 25 ps, which leaves about 610 ps from the pin to the flop. The logic behind a reset gate takes up to about 200 ps (two gates, one of them with a fanout of 32), and a leaf with 16 sinks about 80 ps. This leaves about 330 ps for the trunk and the branch. A BUFx12f stage with 50 to 100 um of wire takes 25 to 70 ps, so the six trunk stages to slot 3 (about 300 um) take about 260 ps and the branch 30 ps, and the tree fits with about 40 ps in hand before any repair. At the clock tree the reset's worst path has +46.0 ps, against +28.6 ps for release 1.0's tree, which repair had built with the port's hold delay in front of every sink (flow-12).

At FF the west-end sinks are nearest the pin, and their registers are clocked about 50 ps after the mean arrival. Their path through the trunk, branch and leaf takes about 75 ps, which gives +9.3 ps of hold before routing, so repair adds hold delay there on leaf nets only.

Clock gating and scan
---------------------

Each staging entry, each macro read port (enabled by the read valid at edge 2) and each macro write port (enabled by the write stage's write enable) has a clock gate. The gate's test enable is ``scan_en``.

Every flop is a scan flop. Resets are synchronous, so no flop needs an asynchronous pin. There are 16 chains: chains 0 to 14 in the core domain, grouped by slot and stitched by placement, and chain 15 in the fabric domain. Each chain is ordered again after the clock tree, with the same flops, so that consecutive flops share a clock leaf as far as the chain allows. A scan link is a flop's output straight into the next flop's scan input, so a link between leaves sees the whole skew between them at hold, and on release 1.1's tree 4,211 of the 9,672 links crossed a leaf. The kit's scan flop has only an inverted output, so every chain inverts along its length. No chain ends on the first stage of a synchronizer.

Timing budget
-------------

The period is 1,066.7 ps with 30 ps of setup and 10 ps of hold uncertainty and 5% derate on cells and wires. The macro has only a typical view and gets 10% derate.

.. list-table:: Budgets
   :header-rows: 1

   * - Path
     - Budget
   * - Macro read data to operand output register
     - Clock to output 218 ps, 240 ps with derate. About 770 ps remain for the half select, the write-through multiplexer, the zero gating and about 40 um of wire to the pin edge.
   * - Operand read address, in at 480 ps
     - About 530 ps to a pin register within a few microns of its pin.
   * - Operand data and not-ready, out at 430 ps
     - About 600 ps for clock to output and the wire to the pin.
   * - Writeback data, in at 430 ps
     - About 600 ps from the pin across the band to the write stage beside the macros.
   * - Message bus
     - About 900 ps from the ingress register across about 330 um of repeated wire into 24 staging loads per bit.
   * - Link in at 585 ps, credits out at 585 ps
     - About 450 ps each at the west end.
   * - AHB in and out at 1.25 ns
     - Half the fabric period.
   * - Macro inputs
     - 50 ps setup and 50 ps hold at every corner.
   * - Clock-domain crossings
     - ``set_max_delay`` of one core period, no hold check.

The block is signed off with 20 ps of setup slack and 10 ps of hold slack in every mode and corner, because the cluster times it flat and finds hold inside a block 4 to 6 ps worse than the block alone. The flow's repairs carry the margins below.

.. list-table:: Repair margins
   :header-rows: 1

   * - Repair
     - Margin
     - Derivation
   * - Setup, after the clock tree and at global route
     - 40 ps
     - 20 ps of goal, and 17 ps by which the global-route estimate is optimistic on nets over 50 um (about 15% of their wire delay, parasitics correlation record), rounded up
   * - Hold, after the clock tree and at global route
     - 10 ps
     - The goal. Routing then takes about 5 ps at some endpoints. A margin of 20 ps added about 4,300 hold buffers at global route (2.7% of cell area), more than the utilization band allows.
   * - Hold, on the routed database
     - 12 ps, when any endpoint is under 12 ps, in two rounds
     - The goal and 2 ps for the new cells' wires, on sign-off's own parasitics. Repair stops at its margin, so about a thousand endpoints sit just above 10 ps at global route, and routing moves them by 0.5 to 1 ps on average and by up to 8 ps at input ports. On flow-12's database 201 endpoints were under 10 ps and 1,379 under 12 ps (1,191 scan links, 151 input ports, 34 macro pins). A margin of 15 ps would have repaired about 6,000. The round's own router pass also moves endpoints that it does not touch: on release 1.2's first base the first round buffered 629 endpoints, and its route took a scan link that had been above 12 ps to +9.0 ps at FF, with seven endpoints under 12 ps after it. A second round therefore reads sign-off's extraction of the first round's result and repairs with the same trigger and margin, which touches only those few endpoints and needs a short router pass.
   * - Hold of a late change's new registers and scan links
     - 12 ps first, then 22 ps, worst pin first within the change's cap of 300 cells
     - The goal and 11.5 ps, the error of the placement estimate on a new scan link in release 1.0 (at least 15 ps there, +3.5 ps at sign-off). The check reads sign-off's extraction of the base, and new nets are timed without wire. A pin is timed again after each step, for hold at FF and for setup at SS, and a step that leaves setup under 25 ps is taken back. A gate of the change that drives the pin alone is first made slower, which costs no cell. Then a BUFx2 goes in, and if the pin is still short it is swapped for an HB2, HB3 or HB4 delay cell (about 23, 31 and 40 ps at FF against 15 ps), with at most three cells a pin. Every short pin of either row, worst first whatever its kind, is first raised to 12 ps, the base's own margin on the routed database, and only then to 22 ps, with the change's own pins before the loaded leaves' pins, so that a cap which runs out at the margin leaves no pin under the goal. On release 1.2's first base ECO 1's cap ran out at the margin on its own pins and left four rewired D pins on loaded leaves (``u_slice_*.u_read_*.full_p2``) between -0.4 and +7.7 ps. A net that loses a load to the change gets faster, and so does every path through it, so the register and macro data pins up to three gates behind such a net are judged with the loaded leaves' pins. On flow-15 a load taken off ``u_slice_1.u_read_1.addr_p2[6]``'s QN net (9.0 to 5.8 fF) made its path to a register-file address pin 11.5 ps faster, to +4.9 ps at FF, unseen by the step.
   * - Hold of a late change on its routed database (both changes)
     - 12 ps at FF, by flavour swaps only, a swap kept only where setup at SS through and into the cell keeps 25 ps
     - The step above judges new nets without wire and the leaves that new flops join without their new wire. On flow-17 ECO 1's ``u_slice_5.u_arbiter.wb_hold`` D pin, raised to 12 ps on that estimate, had +7.8 ps at sign-off, and ECO 2's ``u_stall_clear_ack_sync.meta_q`` D pin, at the end of 18 ps of new leaf wire, had +6.4 ps. ECO 1's cap is spent by then, and a new cell on a routed database costs a router pass, so each cell on a short path, from the endpoint back to the launching register, is moved to the next slower flavour (SLVT to LVT to RVT), which keeps its layout. The paths are timed on sign-off's extraction of the routed change, and only the GDS is written again.
   * - Hold of the existing registers on a clock leaf that a change's new flops join (both changes)
     - 22 ps, a step kept only where setup at SS keeps 25 ps
     - A new sink lengthens and loads its leaf, so the clock reaches the leaf's old sinks later. On flow-13 ECO 2's two new ``u_ahb`` flops took ``u_ahb.word_q[0]``'s leaf to 12 sinks, its clock pin's wire delay to 7.4 ps and its slew to 25 ps, and that register's hold from ``ahb_haddr[2]`` to +9.3 ps at FF. The pin's setup at SS is timed again with the cell in, so the cell's own delay is measured. The guard is the goal of 20 ps and 5 ps for the cell's two new nets, which are timed without wire. On the 1.1 base a BUFx2 cost 22 to 34 ps of setup at SS and an HB2 up to 52 ps. The change's own pins are served before these.

Power and IR drop
-----------------

The grid has M1 rails, sparse M5 and M7 straps (none on M6 over the macro row) and an M8-M9 mesh with the block's supply pins on M9. The macros' M4 supply pins are strapped from M5.

The static IR limit of 3% per rail is shared with the cluster's grid above the block, because the two drops add at the cells. The block takes 2%, measured from its M9 pins with 3 mW per macro, and the integration notes leave 1% to the cluster. The macros alone draw 48 mW over about 4,500 um2, about 10 W/mm2 locally and about 2 W/mm2 over the core, so the mesh pitch is derived from this budget and not taken from the platform. The sign-off workload draws 7.2 mW per macro from the macro's timing view, more than twice the plan's figure, and the drop is judged at that power. The grid therefore has M9 straps every 10.8 um and 0.408 um M5 straps over each macro, which feed the macros' current from the M8 straps to their centre.

Late changes
------------

Two functional changes arrive after netlist freeze and both revisions ship. Each is a script on the routed base database, with at most 300 cells added or moved and the macros, pins, clock tree and existing placement frozen. New flops join existing clock leaves and scan chains. ECO 1's flops stay off the leaves below the port buffers, which clock the input-port registers early.

ECO 1, writeback hold
~~~~~~~~~~~~~~~~~~~~~

Each write arbiter counts the consecutive cycles in which a message pair lost the port. After three losses the pair wins the next slot, and ``coreN_wb_hold`` is raised, from a register, in the cycle whose writeback number would have used that slot. The hold covers the core's whole writeback stage: the core keeps that writeback or wait and presents it again, and the block ignores ``coreN_wb_valid`` and ``coreN_wait_valid`` in that cycle, so it never buffers a writeback or takes a wait twice.

A read presented in a hold cycle would otherwise return the old value as ready where the core relies on seeing a same-cycle writeback or wait. The reads of a hold cycle therefore see the held requests, although no state changes until they are presented again:

* a read of the held writeback's register returns not-ready, and x0 is left out of this compare because it always reads as zero and ready;
* a read of a0-a7 of the held wait's thread returns not-ready, as if the wait were taken;
* every other read is answered as in a cycle without a hold.

The core already replays a read that returns not-ready, and it presents the writeback and wait again in the next cycle, so the replayed read sees the new value. The interface note gives each outcome (Writeback hold).

The logic is kept small so that it fits the late change's cell limit. Each write arbiter has three new flops: the pair's loss at the last edge, the hold, and a flag that marks the registered writeback number as held and not to x0. The writeback and wait valids are gated with the hold before their pin registers. The full/empty bits register the wait valid once more without the gate, and the lookup's wait clear uses that copy, so a read in a hold cycle sees the held wait while the wait and full bits ignore it. The read match reuses the lookup's compare of the writeback number with the read address, which needs only the two upper register bits besides, and forces the read pipe's argument flag with a clear full bit.

ECO 2, stall status
~~~~~~~~~~~~~~~~~~~

A sticky bit in the core domain is set by the OR of the 16 ``not_ready`` outputs, and a set wins over a clear. It reaches bit 0 of ``STALL`` through a two-flop ``fabric_clk`` synchronizer. Firmware clears it by writing 1 to that bit.

The clear is carried as a request level, reset to 0, that the fabric side holds high until the core side's acknowledge returns through a second synchronizer. The core domain clears the sticky bit only on the rising edge of the synchronized request. A toggle would not do, because a fabric reset alone would return the toggle to 0 and the core side would take that change as a clear that no write asked for. How long a read after a clear may still show 1 is given in the integration notes (ECO 2, stall status).

Test plan for the late changes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each late change gets its own testbench runs on its patched RTL, besides the base runs.

* ECO 1: a message pair that loses the port three cycles running, with the hold raised in the right cycle; waits and writebacks presented in held cycles, which must be taken once only; a read in a hold cycle of the held writeback's register, which must return not-ready and then the new value when replayed; a read of a0 of the held wait's thread, which must return not-ready, with a plain register of that thread read as usual; reads of x0 and x1 while a writeback to x0 is held, which must return their values as ready.
* ECO 2: isolated one-cycle stalls on every read port, each of which must set the bit; a clear in mid-traffic, with a stall in the same cycle winning; a fabric reset alone after one clear and after two, which must leave a recorded stall set; the crossings check of the ECO 2 sign-off.

Protocol models
---------------

The message protocol and the write and read pipeline were model-checked with two small Murphi models before the testbench ran, at one core, two threads and a depth of two. Neither found a fault in the rules as specified. Working through them settled four points that the interface note now states: the occupancy falls one edge after a free, together with the owed count's rise; a next message that was dropped before it became current completes one edge after it becomes current, and the port idles for that edge; the cores' threads are reset with ``core_rst_n``, because a thread left waiting across a core reset would read its old arguments as ready; and a beat sent in the cycle of a credit pulse is accepted, although the dispatcher must not rely on it. Their sizes, properties, cases and what they leave out are in the protocol model notes. The testbench replays all eleven cases on core 0, and the protocol model notes name the run that replays each.

Verification
------------

The reference model and the self-checking testbench are written from the interface note. The model predicts every core-domain output cycle by cycle and the testbench compares them in every cycle. The runs, the workload and the figures are described with the testbench, and the two protocol models and their findings are described in the protocol model notes.
