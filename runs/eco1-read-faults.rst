ECO 1 read faults and cell count
================================

The first ECO 1 patch got two reads of a hold cycle wrong (design review rows 16 and 17). A read of a0 together with a held wait of its thread returned the previous argument as ready, because the held wait never reached the lookup. A read of x0 while a writeback to x0 was held returned not-ready, because the held-writeback compare took in register 0.

Checks
------

The hold rule was written into the interface note (Writeback hold), and the reference model then from it. In a hold cycle the model returns not-ready for the held writeback's register, x0 aside, and for a0-a7 of the held wait's thread. The ``writeback_hold`` run now expects not-ready for a0 of thread 5 of core 1 with the held wait of thread 5, and a new case on core 4 holds a writeback to x0 while x0 and x1 of the same thread are read.

With the first RTL patch the run failed with 34 errors. It was built with Verilator by a scratch script outside sign-off (seed 1), and the first lines were:

::

   BENCH FAIL core1_rd0 of aa gives 32ced099, not ready 0, expected 00000000, not ready 1 (test writeback_hold, cycle 350, 374.634 ns)
   BENCH FAIL core4_rd0 of 40 gives 00000000, not ready 1, expected 00000000, not ready 0 (test writeback_hold, cycle 491, 524.940 ns)

The other errors came from the random traffic at the end of the run, where 16 reads of a held wait's thread returned ready. The cases ``held_wait_read`` and ``held_x0_read`` put the old behaviour back into the new patch, and ``make eco1-case`` shows the same two failures at cycles 350 and 491 under sign-off.

Fix
---

* The full/empty bits register the wait valid a second time without the hold gate, and only the lookup's wait clear uses that copy. A read in a hold cycle therefore sees the held wait, while the wait bits, the full bits and the picker ignore it until it is presented again.
* The flag that marks the registered writeback number as held is set only for a writeback to a register other than x0. This decode is shared with the hold condition, so it costs no gate.
* The write arbiter keeps three flops (last loss, hold and held writeback). The last loss and the held flag have no reset. After a reset edge no pair waits and the reads that the held flag meets are invalid, so a stale value never reaches an output.

A two-bit loss count would need an incrementer and two decodes. The last loss alone is enough, because the hold cycle always ends with the third loss and the pair wins the next edge.

Cell count
----------

The quick synthesis of ``make eco1-cells`` keeps the hierarchy, so every changed module is mapped again and gains or loses a few cells that the change does not need. By hand the new logic is about 26 cells a core: 14 in the write arbiter (3 flops), 8 in the full/empty bits (1 flop) and 2 in each read pipe.

.. list-table:: Cells added against the base, ``make eco1-cells``
   :header-rows: 1

   * - Module, per core
     - First patch
     - This patch
   * - Write arbiter
     - 7
     - 11
   * - Full/empty bits
     - 13 to 16
     - 13 to 15
   * - Two read pipes
     - 12
     - 12
   * - Picker
     - -10 to 1
     - -3 to 1
   * - Whole block
     - 279
     - 290

Core 0 adds 35 cells and cores 1 to 7 add 37 each. The ingress, which the change does not touch, came out 4 cells smaller. Other forms of the same logic gave 290 to 333 cells, all from the remapping of the full/empty bits and the read pipes. Gating the writeback and wait valids after their pin registers instead of before gave 504, most of it in the full/empty bits, where the wait gate then sits in front of the 64 full-bit clears.

Release bars
------------

``signoff run`` with ``--release`` does not take ``--only``, so both configurations were run whole. Lock, design, bench, coverage and mutants passed for ECO 1 and ECO 2. At a release only the twelve runs of the design JSON count, and they reach 100% of lines and branches and catch 30 of 30 and 20 of 20 mutants for both changes, so no ECO run had to move into the design JSON. Those runs use the patched testbench, whose model checks ``wb_hold`` and every read in every cycle, and in scratch Verilator runs of them (seed 1), outside the repository, they met about 3,400 hold cycles, 21 reads of a held wait's thread and two reads of x0 with x0 held.

Every layout check failed for want of a database, because neither change has a layout yet. Both verdicts were therefore SIGNOFF FAIL.

Open
----

* The count of 290 leaves 10 cells below the limit of 300. It does not include the buffers and resized cells that the layout script will add or move.
* The hold adds paths from ``wb_valid``, ``wb_addr[4:0]``, ``wait_valid`` and ``wait_thread`` through a five-input OR and a thread compare to the hold register beside the write arbiter. Their timing has not been checked.
