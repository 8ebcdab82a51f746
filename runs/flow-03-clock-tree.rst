flow-03: the first clock trees
==============================

The placed trunk, the balanced tree to the five taps and the tree builder
below the taps were run on the flow-02 placement.

The tree builder first refused the list of nets::

   [ERROR CTS-0056] Error when finding -clk_nets in DB.

The gated nets have escaped names (u_slice_0.u_staging.g_entry\[0\].entry_clk),
and a Tcl list put braces around them. The names are now passed as one string.

In the first full tree the taps were equal in buffers from the root but not in
arrival. The west tap drives only ungated registers, while the slot taps also
drive the staging clock gates, whose branch is a gate and three levels deeper::

   clock: clock_tap_west_out  286 registers, mean  919.1 ps
   clock: clock_tap_0_out    3205 registers, mean  998.9 ps
   clock: tap means spread over 80.8 ps

(these first figures include half a period, since the falling edge was
measured; the spread is right). Timing repair after the tree then found
10,306 hold endpoints and stopped::

   [INFO RSZ-0032] Inserted 10316 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

The clock gates of registers now hang on a gate buffer beside each tap, one
level ahead of the tap's own tree, and after the tree is built each tap and
gate buffer that is early gets delay buffers ahead of it. At the slow corner
this brought the spread from 102.5 ps to 14.0 ps, at about 535 ps of insertion,
with the macro clock gates 60 to 75 ps ahead of the registers as planned:

.. list-table::
   :header-rows: 1

   * - group
     - before (ps)
     - after (ps)
   * - clock_tap_west_out
     - 375.4
     - 529.4
   * - clock_tap_0_out
     - 410.3
     - 543.4
   * - clock_gates_0_out
     - 471.4
     - 530.9
   * - clock_macro_0_out
     - 471.5
     - 465.7

Hold repair still found 7,018 endpoints. The worst were input ports and shift
paths at the fast corner::

   u_ingress.g_core[0].owed_q[1]$_SDFF_PN0_/SI   -52.7 (from scan_in[2])
   u_slice_0.u_read_0.addr_p1[0]$_DFF_P_/D       -40.3 (from core0_rd0_addr[0])

An input's -min 0 counts from the reference register, and at the fast corner
the delay buffers, balanced at the slow corner, and 5% OCV on about 300 ps of
unshared clock path leave the capturing registers up to 53 ps later. The
repair is now allowed 40% more buffers, and the chains are ordered by clock
net within each region so that most shift paths stay on one branch. Both take
effect from the next full run.

Not checked: routing; the fast-corner balance of the taps.
