Ackee-MDP interface
===================

Ackee-MDP holds the register files of the eight eight-thread RV32 cores of one RPC cluster. Each core reads two operands and writes back one result per cycle, as it would with a private register file. The NIC dispatcher sends RPC messages over a credit-based link, and the block writes each message's words into the a0-a7 registers of a thread of the destination core that waits for one. An AHB-Lite slave on the fabric clock gives firmware the per-core enables and status.

This note specifies what is seen at the ports and registers, cycle by cycle, fully enough to verify from. Timing is counted in core clock cycles. Cycle *c* is the cycle in which a request is at the pins, and edge *c+k* is the *k*-th rising edge of ``core_clk`` after that cycle begins.

Ports
-----

Every port of core *N* (0 to 7) carries ``coreN_`` in its name. All core-facing and link ports are synchronous to ``core_clk``. The AHB ports are synchronous to ``fabric_clk``.

.. list-table:: Operand read port *R* (0, 1) of core *N*
   :header-rows: 1
   :widths: 30 8 8 54

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``coreN_rdR_valid``
     - in
     - 1
     - A read is requested in this cycle.
   * - ``coreN_rdR_addr``
     - in
     - 8
     - Register address ``{thread[2:0], reg[4:0]}``.
   * - ``coreN_rdR_data``
     - out
     - 32
     - Read data, four cycles after the request.
   * - ``coreN_rdR_not_ready``
     - out
     - 1
     - The register is an argument register whose word has not arrived yet. Data is zero.

.. list-table:: Writeback and thread wait of core *N*
   :header-rows: 1
   :widths: 30 8 8 54

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``coreN_wb_valid``
     - in
     - 1
     - A writeback is requested in this cycle (cycle *T*).
   * - ``coreN_wb_addr``
     - in
     - 8
     - Register address ``{thread[2:0], reg[4:0]}``, in cycle *T*.
   * - ``coreN_wb_data``
     - in
     - 32
     - Write data, in cycle *T+1*.
   * - ``coreN_wb_hold``
     - out
     - 1
     - The writeback and wait of this cycle are held (ECO 1, see `Writeback hold`_). Tied low in the base revision.
   * - ``coreN_wait_valid``
     - in
     - 1
     - A thread starts to wait for a message.
   * - ``coreN_wait_thread``
     - in
     - 3
     - The waiting thread.

.. list-table:: Message link, AHB-Lite, clocks, resets and test
   :header-rows: 1
   :widths: 30 8 8 54

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``msg_valid``
     - in
     - 1
     - A beat is on the link in this cycle.
   * - ``msg_header``
     - in
     - 16
     - Destination core, word count and reserved bits (see `Message link`_).
   * - ``msg_words``
     - in
     - 256
     - Words 0 to 7. Word *i* is ``msg_words[32*i+31:32*i]``.
   * - ``msg_credit``
     - out
     - 8
     - Bit *N* high for one cycle returns one credit of core *N*.
   * - ``ahb_hsel``, ``ahb_haddr[7:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     -
     - AHB-Lite slave inputs.
   * - ``ahb_hrdata[31:0]``, ``ahb_hreadyout``, ``ahb_hresp``
     - out
     -
     - AHB-Lite slave outputs.
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1
     - Core clock (1.0667 ns) and its active-low synchronous reset.
   * - ``fabric_clk``, ``fabric_rst_n``
     - in
     - 1
     - Fabric clock (2.5 ns, asynchronous to ``core_clk``) and its active-low synchronous reset.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable. Also the test enable of every clock gate. Held low in functional mode.
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - 16
     - Scan chain inputs and outputs. Chains 0 to 14 are clocked by ``core_clk``, chain 15 by ``fabric_clk``.

Register file
-------------

A core's file is 8 threads of 32 registers of 32 bits. An address is ``{thread[2:0], reg[4:0]}``. Register x0 reads as zero and a write to it is dropped. The argument registers a0 to a7 are x10 to x17.

The file is held in two copies of a 128 x 64 macro, one for each read port. A row holds the even/odd register pair ``{thread, reg[4:1]}``, with the even register in bits 31:0. Every write goes to both copies. A writeback writes one half of a row under a mask. A message pair writes a whole row, or the halves of it that are still empty. The contents of the file are undefined after power-up and are not changed by a reset.

Operand reads
~~~~~~~~~~~~~

A read whose request is at the pins in cycle *R* returns its result in cycle *R+4*, so the read latency is four cycles. The result is registered, so ``coreN_rdR_data`` and ``coreN_rdR_not_ready`` are stable for the whole of cycle *R+4*.

.. list-table:: Result of a read requested in cycle *R*
   :header-rows: 1
   :widths: 40 30 30

   * - Case
     - ``data`` in cycle *R+4*
     - ``not_ready`` in cycle *R+4*
   * - ``valid`` low
     - 0
     - 0
   * - x0
     - 0
     - 0
   * - a0-a7 whose full bit is clear (see `Full/empty bits`_)
     - 0
     - 1
   * - any other register
     - its value
     - 0

The value returned includes every write whose macro write edge is at *R+3* or earlier. This means that a read sees:

* every writeback whose ``wb_valid`` and address were at the pins in cycle *R* or earlier, because a writeback from cycle *T* is written at edge *T+3*;
* every message pair granted at edge *R+2* or earlier, because a pair granted at edge *G* is written at edge *G+1*.

A read in the same cycle as a writeback to the same register therefore returns the new value. Reads of one register by both ports in the same cycle return the same result.

Writebacks
~~~~~~~~~~

A writeback requested in cycle *T* (``wb_valid``, ``wb_addr``) takes its data from ``wb_data`` in cycle *T+1*. Writebacks may be requested in every cycle. The write port of the core is granted to the writeback at edge *T+2*, and the macros are written at edge *T+3*. In the base revision a writeback always wins the port, so it is never delayed or refused.

* A writeback to x0 is dropped and does not use the write port.
* A writeback to a0-a7 sets that register's full bit at edge *T+2*.
* A writeback and a message pair to the same row never meet at the port: the writeback takes the port and the pair waits (see `Delivery of a message`_).

Thread waits
~~~~~~~~~~~~

A wait requested in cycle *W* takes effect at edge *W+2*. At that edge the thread's wait bit is set and the full bits of its a0-a7 are cleared. A wait of a thread that is already waiting clears its full bits again and leaves it waiting. Requests meeting on one thread are ordered as follows.

.. list-table:: Requests that meet on one thread
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - Writeback and wait of the same thread in the same cycle
     - The writeback is ordered first. Its data is written, and the wait then clears the full bit, so the register reads not-ready.
   * - Read and wait of the same thread in the same cycle
     - The read sees the wait. A read of a0-a7 returns not-ready unless the register is filled again by edge *R+2*.
   * - Wait that takes effect at the edge at which the picker picks the same thread
     - The pick is ordered after the wait. The message goes to the thread and the thread is no longer waiting.
   * - Wait that takes effect after the thread was picked, while pairs of its message are pending
     - The remaining pairs are dropped, including a pair that would be granted at that edge. The message's entry is freed and its credit returned.

Writeback hold
~~~~~~~~~~~~~~

With ECO 1 the block holds one writeback when a message pair has lost the port three times running. A pair loses the port at an edge at which a writeback takes it and the pair is not dropped. ``wb_hold`` is high in cycle *E*, the hold cycle, when all of these hold:

* the current pair lost the port at edges *E-1* and *E*;
* cycle *E-1* is not a hold cycle, and a writeback not to x0 is at the pins in it;
* no wait of the pair's thread is at the pins in cycle *E-1*.

The writeback of cycle *E-1* takes the port at edge *E+1*, and the pair is granted at edge *E+2*, which the writeback of the hold cycle would have taken. ``wb_hold`` comes from a register and is low in the cycle after a core reset edge.

In a hold cycle the block ignores ``wb_valid`` and ``wait_valid``. The core keeps its writeback and wait and presents them again in the next cycle, where they are taken as usual. A read presented in a hold cycle still completes four cycles later, with the results below.

.. list-table:: Read requested in a hold cycle *R*
   :header-rows: 1
   :widths: 45 15 40

   * - Register read
     - ``not_ready``
     - ``data``
   * - x0, also when the held writeback is to x0
     - 0
     - 0
   * - The register of the held writeback (same thread and number)
     - 1
     - 0
   * - a0-a7 of the thread of the held wait
     - 1
     - 0
   * - Any other register, including the other half of the held writeback's row
     - as in a cycle without a hold
     - as in a cycle without a hold

A read of a0-a7 of the held wait's thread thus returns what it would if the wait were taken in cycle *R*, and the core replays a not-ready read. Because the held writeback and wait are presented again in cycle *R+1*, a read replayed from *R+1* on sees the new value and the wait. If edge *R+2* is a core reset edge, the read sees every full bit set (see `Resets`_), so the held wait has no effect on it, while a read of the held writeback's register still returns not-ready.

Full/empty bits
~~~~~~~~~~~~~~~

Each core keeps one full bit for each of a0-a7 of each thread (64 bits). After a core reset every bit is full and no thread waits. The bits change only at these edges:

* a wait of the thread clears its eight bits at edge *W+2*;
* a writeback to an argument register sets its bit at edge *T+2*;
* a message pair granted at edge *G* sets the bits of the halves that it writes at edge *G*.

When a wait's clear and a writeback's set meet on one bit at one edge, the clear wins. A read requested in cycle *R* is given the value of the bit just after edge *R+2*, so it includes every change made at edge *R+2*.

Message link
------------

The dispatcher may send a beat for core *N* only while it holds a credit of core *N*. Each beat uses one credit. The block returns a credit with a one-cycle pulse on ``msg_credit[N]``, and each cycle in which the bit is high returns one credit. The dispatcher may use a returned credit from the cycle after the pulse.

.. list-table:: Message header
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Meaning
   * - 2:0
     - Destination core.
   * - 6:3
     - Word count, 0 to 8. Words at and above the count are stored as zero.
   * - 15:7
     - Reserved, must be zero.

A beat at the pins in cycle *c* is registered at edge *c+1*, checked in cycle *c+1*, and written into the destination core's staging buffer at edge *c+2*.

.. list-table:: Beat checks, in cycle *c+1*
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Core holds no outstanding credit
     - Dropped. The core's no-credit error bit is set at edge *c+2*. The outstanding count is unchanged.
   * - Word count above 8, or a reserved bit set
     - Dropped. The core's header error bit is set at edge *c+2*. The credit is used and returned.
   * - Otherwise
     - Staged at edge *c+2*.

When both error cases apply, only the no-credit case is taken. Word counts 0 and 8 are legal: a count of 0 writes zero to a0-a7, and a count of 8 writes all eight words.

Credits
~~~~~~~

The block keeps three counts for each core, all in the core clock domain. The outstanding count is the number of credits that the dispatcher holds. The owed count is the number of credits still to be returned. The occupancy is the number of staged messages. Once a core's initial credits have been issued, outstanding plus owed plus occupancy equals ``STAGING_DEPTH`` at every edge.

* After a core reset, the first time that the core's enable is seen set in the core domain, ``STAGING_DEPTH`` credits are added to the owed count.
* A freed entry (see `Delivery of a message`_) adds one credit to the owed count one edge after it is freed, and the occupancy falls at that same edge, so the sum above holds at every edge. A beat dropped for a header error adds one at edge *c+2*.
* Whenever the owed count is not zero at an edge, the credit pulse is set for the following cycle, the owed count falls by one and the outstanding count rises by one. So a credit owed after edge *E* is pulsed in cycle *E+1*, and *k* owed credits are pulsed in *k* consecutive cycles.
* An accepted beat, or one dropped for a header error, lowers the outstanding count at edge *c+2*.
* The outstanding count rises at the edge that starts the pulse, so a beat sent in the pulse cycle itself is accepted. The dispatcher must not rely on this. The no-credit error bit records that a beat was dropped, not which one.

Delivery of a message
---------------------

Each core stages up to ``STAGING_DEPTH`` messages in arrival order. The picker assigns staged messages, in order, to threads that wait. It holds a current message, whose pairs are being written, and a next message, already assigned to its thread.

Picks
~~~~~

At an edge the picker picks the oldest staged message that is not yet assigned when all of these hold before the edge: the core's enable is set in the core domain, at least one thread's wait bit is set, and after that edge's completion (below) fewer than two messages are assigned. The thread is chosen round-robin: the first waiting thread at or after the round-robin pointer, counting upwards modulo 8. The pointer is zero after a core reset and becomes the picked thread plus one after every pick. The picked thread's wait bit is cleared at the pick edge. A message staged at edge *E* can be picked at edge *E+1* at the earliest, and a wait that takes effect at edge *E* can lead to a pick at edge *E+1* at the earliest.

Pairs
~~~~~

A message is written as four row writes (pairs) in this order: a0/a1 (row ``{thread, 4'd5}``), a2/a3 (row 6), a4/a5 (row 7), a6/a7 (row 8), with the even word in bits 31:0. Message word *2k* goes to a(*2k*) and word *2k+1* to a(*2k+1*).

At each edge the current message's next pair is granted the write port unless a writeback takes the port at that edge (a writeback from cycle *T* takes it at edge *T+2*) or the pair is dropped. A granted pair writes, and marks full, only the halves whose full bits are clear before the edge. It uses its slot even when both halves are full.

A message is dropped when a wait of its thread takes effect at an edge after the edge at which the message was picked. A dropped message writes no further pair, and a pair that would have been granted at the edge of that wait is not granted.

Completion
~~~~~~~~~~

The current message completes at the edge at which its fourth pair is granted, or at the first edge at which it is dropped while current. A next message that was dropped before it became current completes at the edge after it becomes current, and the write port idles for that edge. This includes a next message dropped by a wait of its thread that takes effect at the very edge at which it becomes current. Its staging entry is freed at that edge. The next message becomes current at the same edge, and its first pair can be granted at the next edge, so the write port never idles between messages. If no next message is assigned, a message picked at the completion edge becomes current directly.

Latency
~~~~~~~

For a beat at the pins in cycle 0 to a core with a thread waiting and no writebacks, the message is staged at edge 2, picked at edge 3, its pairs are granted at edges 4 to 7, and a read requested in cycle 5 or later returns every word. The requirement is that all eight words be readable from cycle 9.

Enables and pauses
~~~~~~~~~~~~~~~~~~

While a core's enable is clear in the core domain, no new message is picked for it. A message already picked is still written, beats are still accepted and staged, and owed credits are still returned. Setting the enable again resumes picks. Initial credits are issued once after each core reset, not at every enable.

AHB-Lite registers
------------------

The slave is zero-wait. It takes a transfer when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are high at a ``fabric_clk`` edge (NONSEQ and SEQ are treated alike). Only 32-bit transfers to word-aligned addresses are supported. A transfer with ``ahb_hsize`` other than 3'b010 or with ``ahb_haddr[1:0]`` not zero gets the two-cycle ERROR response (``hreadyout`` low and ``hresp`` high, then both high) and changes nothing. A transfer to an unmapped address reads zero and ignores writes. A write to a read-only register gets OKAY and changes nothing. Read data is driven in the data phase and ``ahb_hrdata`` is otherwise undefined. Write data is taken from the data phase, and a read whose address phase falls in the data phase of a write to the same register returns the written value.

.. list-table:: Register map
   :header-rows: 1
   :widths: 12 18 10 60

   * - Address
     - Name
     - Access
     - Fields
   * - 0x00
     - ``ENABLE``
     - RW
     - [7:0] enable of core 0 to 7. Reset to 0 by ``fabric_rst_n``. Bits 31:8 read as zero and ignore writes.
   * - 0x04
     - ``STALL``
     - RO
     - Reserved. Reads as zero.
   * - 0x08
     - ``PARAMS``
     - RO
     - [2:0] ``STAGING_DEPTH``. Bits 31:3 read as zero.
   * - 0x20 + 4 *N*
     - ``CORE_STATUS`` *N*
     - RO
     - [2:0] outstanding credits, [6:4] occupancy, [15:8] waiting threads, [16] no-credit error, [17] header error. Other bits read as zero.

Status snapshots
~~~~~~~~~~~~~~~~

The status of all cores is sampled in the core domain at one core edge and carried to the fabric domain by a request and acknowledge handshake, one snapshot at a time and continuously. A ``CORE_STATUS`` read returns the latest complete snapshot, and every field of one snapshot is from the same core edge. That edge lies at least one fabric period and at most 14 fabric periods before the ``fabric_clk`` edge that samples the read's address phase, because the snapshot is copied only after its acknowledge has passed a two-flop synchronizer. The error bits are sticky and are cleared only by a core reset.

The fabric side of the handshake is reset by the core reset, brought into the fabric domain through a two-flop synchronizer, and not by ``fabric_rst_n``. A fabric reset alone never stops the snapshots, so a read from the first fabric cycle after its release returns a snapshot within the bounds above. After a power-up within the reset rules (see `Resets`_), reads return zero, which is the reset state of every field. They return zero until the first snapshot taken after the release has been copied, which happens at most 11 fabric periods after the last reset edge. That snapshot is taken at least 14 core cycles after the last reset edge, so with the enable set it already shows the initial credits. A core reset of one or two core cycles can pass unseen in the fabric domain, and reads then go on returning snapshots within the bounds above. The slave stays zero-wait throughout.

Enables
~~~~~~~

Each enable bit reaches the core domain through a two-flop synchronizer. The first core edge that acts on a new enable (a pick, the initial credits) lies two to three core cycles after the fabric edge that writes it.

Resets
------

Both resets are synchronous, active low and used directly by the control registers of their own domain. Data registers and the macros are not reset. While a reset is asserted, no port of its domain accepts a transfer. Every port accepts a transfer in the first cycle after its reset is released. At power-up both resets must follow the power-up rule of the integration notes' reset rules, which holds ``fabric_rst_n`` until the core reset has passed its synchronizer: the status copy is cleared only by the core reset, and a ``CORE_STATUS`` read accepted earlier can return its power-up contents.

Work already accepted when ``core_rst_n`` is first sampled low is treated as follows. A read whose edge *R+1* is not a reset edge goes on through the pipe. At every reset edge the operand outputs are loaded with zero data and low not-ready, so its result appears in cycle *R+4* only if edge *R+4* is not a reset edge, and if edge *R+2* is a reset edge the read sees every full bit set. A writeback whose number was registered before that edge is still written. A wait or beat whose effect edge is a reset edge is lost, and no message pair is granted at a reset edge. A pair granted at the edge before a reset edge is still written. A fabric reset that meets an AHB data phase abandons the transfer, so a write in that data phase is not done.

.. list-table:: What a reset of one domain alone does
   :header-rows: 1
   :widths: 25 75

   * - Reset
     - Effect
   * - ``core_rst_n``
     - Clears every staged message, all credit counts, the picker, the wait bits and the error bits, sets every full bit, and clears the initial-credit flags and the enable synchronizers, so credits are issued again while the enable stays set. With the enable set, the first initial credit is then pulsed in cycle *R+4* when edge *R* is the last reset edge. Reads, writebacks and waits presented while it is asserted are ignored, and reads return zero data and low not-ready from the first reset edge on, and so does ``msg_credit``. The dispatcher must drop its credits for the cluster at the same time, and the cores' threads are reset with it, so no thread waits across a core reset (integration rules). A thread that did would read its old a0-a7 as ready, because the reset sets every full bit. The enables and the AHB slave's transfer state are not affected, and ``CORE_STATUS`` reads return zero for a while (see `Status snapshots`_). The register file contents are kept.
   * - ``fabric_rst_n``
     - Clears the enables and the AHB slave's transfer state. It does not touch the status path (see `Status snapshots`_). From the first reset edge on, ``ahb_hreadyout`` is high and ``ahb_hresp`` low. The core domain keeps its counts, staged messages and picks. With the enables clear, no new message is picked until firmware sets them again, and initial credits are not issued again.

Requests that meet
------------------

.. list-table:: Outcomes where requests meet on one address or resource
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Read and writeback of one register in one cycle
     - The read returns the new value.
   * - Writeback and message pair to one row
     - The writeback takes the port at its edge. The pair is granted at the next free edge and writes only the halves that are still empty, so a register that the thread wrote itself keeps the thread's value.
   * - Wait and pick of one thread at one edge
     - The pick is ordered after the wait, so the thread gets the message.
   * - New wait while the thread's pairs are pending
     - The remaining pairs are dropped and the entry is freed.
   * - Beat for a core without credit
     - Dropped and flagged. No credit is returned.
   * - Word count 0, 8, above 8, reserved header bits set
     - 0 and 8 are legal. Above 8 or reserved bits set: dropped, flagged, credit returned.
   * - Read or write of x0
     - Reads return zero. Writes are dropped.
   * - Enable cleared with messages staged
     - Staged messages wait. The current and next messages are still written.
   * - Both read ports on one register
     - Both return the same result.
   * - First cycle after a reset
     - Every port of the domain accepts a transfer.

Pin order
---------

Cores 0 to 3 have their pins on the north edge and cores 4 to 7 on the south edge. Each core's group is centred on its pair of register-file copies and runs west to east as shown below. Every other port is on the west edge, and the east edge has no pins. ``flow/pin_order.txt`` lists every pin in order and is read by the pin placement script.

.. list-table:: Order within a core's group, west to east
   :header-rows: 1

   * - Group
     - Pins, in order
   * - Read port 0
     - ``rd0_valid``, ``rd0_addr[0:7]``, ``rd0_data[0:31]``, ``rd0_not_ready``
   * - Read port 1
     - ``rd1_valid``, ``rd1_addr[0:7]``, ``rd1_data[0:31]``, ``rd1_not_ready``
   * - Writeback
     - ``wb_valid``, ``wb_addr[0:7]``, ``wb_data[0:31]``, ``wb_hold``
   * - Wait
     - ``wait_valid``, ``wait_thread[0:2]``

.. list-table:: West edge, south to north
   :header-rows: 1

   * - Group
     - Pins, in order
   * - Scan
     - ``scan_en``, ``scan_in[0:15]``, ``scan_out[0:15]``
   * - AHB-Lite
     - ``ahb_hsel`` to ``ahb_hresp`` (82 pins)
   * - Fabric clock
     - ``fabric_rst_n``, ``fabric_clk``
   * - Credits
     - ``msg_credit[0:7]``
   * - Core clock
     - ``core_rst_n``, ``core_clk`` (at the middle of the edge)
   * - Message link
     - ``msg_valid``, ``msg_header[0:15]``, ``msg_words[0:255]``
