rtl-01: cell count and the choice of STAGING_DEPTH
=================================================

The specification allows two to four staged messages per core and asks for
the depth that comes nearest 50,000 placed cells. The complete RTL was counted
at each depth with a generic Yosys synthesis (``synth -flatten``, no
technology mapping), and at the planned depth also with the flow's own ASAP7
synthesis and placement.

.. list-table::
   :header-rows: 1

   * - STAGING_DEPTH
     - generic cells
     - flops
     - clock gates
     - ASAP7 cells after synthesis
     - cells after detailed placement
   * - 2
     - 28,504
     - 7,640
     - 48
     - not run
     - not run
   * - 3
     - 35,157
     - 9,688
     - 56
     - 42,111 (flow, commit e7568f8)
     - 42,952 (flow-02)
   * - 4
     - 43,519
     - 11,736
     - 64
     - not run
     - not run

Each extra entry adds 2,048 staging flops and their input multiplexers, about
8,400 generic cells. At depth 3 the flow adds only about 800 cells from
synthesis to detailed placement, but the clock tree and the hold repair after
it add several thousand more (flow-03 found about 7,000 hold endpoints at the
fast corner before repair). Depth 3 therefore lands near 50,000 placed cells
once the tree is built, and depth 4 would land near 60,000, so the
planned depth of 3 is kept.

The flop count at depth 3 is about 1,000 above the plan's 8,700. The 512
write-through data flops and the 256 status snapshot flops account for most of
it.

Not run: the flow at depths 2 and 4.
