Design review
=============

The plan was reviewed against the requirements alone before design work began, and a second set of cases was raised later from the plan and the requirements. Each fault below was shown with a concrete failing case. The plan was fixed as stated and no requirement was eased. The last column names the testbench run, protocol model or implementation run that covers the fault, and the status of that coverage is kept in the README.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The picker chooses the next message only after the last pair of the current one, so two write slots are lost per message. With writebacks on half the cycles a core takes ten cycles a message and the block accepts about 800 messages per 1,000 cycles, below the 834 of line rate.
     - serious
     - The picker holds a current and a next message, so the next message's first pair takes the next free slot.
     - ``workload`` (``messages_per_kcycle``), ``messages`` (back-to-back messages with no idle slot)
   * - 2
     - A two-word message's zero-fill pairs are held off by writebacks, the thread waits again, and the late pairs mark a2 to a7 full, so the next message's a0 is read together with the old message's a2.
     - serious
     - A pair is written only while its thread has not waited again since the pick. Otherwise the remaining pairs are dropped and the entry is freed.
     - ``collisions`` (new wait while pairs are pending), messages model
   * - 3
     - The thread writes a2 itself while the a2/a3 pair is held off. Reads of a2 return not-ready although the write is done, and the late pair then overwrites the thread's value.
     - serious
     - A writeback to a0-a7 sets its full bit, and a pair writes and sets only the halves that are still empty.
     - ``collisions`` (writeback and pair to one row), pipeline model
   * - 4
     - With full bits set at the macro write and looked up a cycle before the macro read, reads around the write return data, then not-ready, then data again, and the last word is readable only at cycle 7.
     - minor
     - Bits are set at the grant, one edge before the write, and the lookup includes the changes of its own edge.
     - ``messages`` (every argument read every cycle, ``message_latency_cycles``), pipeline model
   * - 5
     - With resets released through the block's own synchronizers, an AHB write in the first cycle after reset is lost while OKAY is reported, and a writeback in the first cycle after a core reset is dropped.
     - serious
     - Both resets are synchronous to their clocks and used directly on control flops. ``ahb_hreadyout`` is high during reset.
     - ``core_reset``, ``fabric_reset`` (a transfer on every interface in the first cycle after release)
   * - 6
     - Credit counts kept in the fabric domain lose events that fall within one fabric cycle, and a reset of either domain alone leaves the dispatcher with more credits than free entries or wraps a count below zero.
     - serious
     - Counts live in the core domain and reach the AHB slave as a handshaken snapshot. A core reset also clears the dispatcher's credits (integration rule). A fabric reset alone leaves counts and staging alone.
     - ``core_reset``, ``fabric_reset`` (outstanding plus owed plus occupancy equals the depth), messages model
   * - 7
     - A one-cycle stall seen only through a 2.5 ns synchronizer is missed about half the time, sixteen nets into one synchronizer break the crossing rule, and the clear has no path back.
     - serious (ECO 2)
     - A core-domain sticky flop, a two-flop synchronizer to the status bit, and the clear returned through a second synchronizer.
     - ``stall_status`` run of the ECO 2 testbench and the crossings check of ECO 2's database (7 of 7 in release-01 and release-02)
   * - 8
     - The core presents a held wait again and the block takes it twice, so a second message can go to the same thread.
     - minor (ECO 1)
     - The hold covers the whole writeback stage, and the block ignores writeback and wait valids in a hold cycle.
     - ``writeback_hold`` run of the ECO 1 testbench (reads of a held register in hold cycles)
   * - 9
     - A repeated trunk from the west pin reaches the slot taps between +27 and +137 ps, so port registers sit up to 71 ps from the mean arrival against the 53 ps allowed.
     - serious
     - The clock is carried to the die centre and distributed to the slots and the west end with equal delay.
     - Clock check of every sign-off run (port spread 22.0 ps in signoff-09) and ``make check-targets`` (24.4 ps at SS in flow-11)
   * - 10
     - Staging for two cores in the centre band between the macros needs about 830 of 1,200 um2, 69% before the flow's growth and up to 100% at depth 4.
     - serious
     - Each core's staging sits in its own north or south band under a branch of the bus. The macro row keeps only the picker, arbiter and write stage.
     - Floorplan check script and the congestion map of the first placed run
   * - 11
     - The 273-wire bus and about 75 write nets per core cannot cross the macro row on M6 alone, whose tracks the stock straps also take.
     - serious
     - The bus splits at the west end into north and south branches along the bands, and M6 over the macro row carries no strap.
     - Global-route overflow of the first placed runs, with the congestion map kept in runs
   * - 12
     - The whole 3% IR budget was given to the block, but the cluster grid's drop adds to it at the cells.
     - serious
     - The block takes 2% from its M9 pins with 3 mW per macro, and the integration notes leave 1% to the cluster.
     - ir check of every sign-off run (limit 2%)
   * - 13
     - With ECO 1, a read in a hold cycle to the held writeback's register samples the macro before the re-presented writeback lands and returns the old value as ready.
     - serious (ECO 1)
     - In a hold cycle a read that matches the held writeback's register returns not-ready, so the core replays it after the writeback.
     - ``writeback_hold`` run of the ECO 1 testbench (reads of a held register in hold cycles)
   * - 14
     - A wait and a read of a0 of the same thread in one cycle. The plan forwarded only grants to the lookup, so the read saw the old full bit and returned the previous RPC's argument as ready.
     - serious
     - A read sees every wait presented in the same cycle or earlier, because the lookup includes the wait's clear.
     - ``collisions`` (read and wait in one cycle), pipeline model
   * - 15
     - With ECO 2's clear sent as a toggle, a fabric reset alone returns the toggle to 0 and the core side takes it as a clear, depending on how many clears came before.
     - serious (ECO 2)
     - The clear is a request level, reset to 0 and held until acknowledged, and the core side acts only on its rising edge.
     - ``stall_status`` run of the ECO 2 testbench, with a fabric reset after one clear and after two
   * - 16
     - With ECO 1, a wait and a read of a0 of the same thread in a hold cycle. The held wait is ignored in that cycle, so the read sees the old full bit and returns the previous RPC's argument as ready, which is fault 14 again.
     - serious (ECO 1)
     - The lookup sees a wait presented in a hold cycle, although the wait bits and full bits ignore it until it is presented again, so a read of a0-a7 of its thread in the hold cycle returns not-ready.
     - ``writeback_hold`` run of the ECO 1 testbench (a held wait with reads of a0 and of a plain register of its thread, and random traffic), and the ``held_wait_read`` case of ``make eco1-case``
   * - 17
     - With ECO 1, a read of x0 in a hold cycle whose held writeback is to x0 returns not-ready, although x0 always reads as zero and ready.
     - minor (ECO 1)
     - The flag that marks a held writeback leaves out writebacks to x0, so such a writeback matches no read.
     - ``writeback_hold`` run of the ECO 1 testbench (reads of x0 and x1 while a writeback to x0 is held), and the ``held_x0_read`` case of ``make eco1-case``
