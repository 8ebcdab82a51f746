fix-02 and fix-03: routing a repair on the routed database
==========================================================

The fix stage repairs slew and capacitance on the final database with the
sign-off parasitics, places only the new cells and routes only their nets
again (``flow/scripts/fix.tcl``, ``flow/scripts/eco_route.tcl``). On flow-08
(fix-01) its routing stopped with DRT-1231 on a register pin that the repair
had not touched. Both late changes route their nets in the same way, so the
stage was run on flow-09's database until it routed a real repair.

flow-09 has no pin over its limits at sign-off, so both runs used
``ACKEE_FIX_TRIGGER=5``, which repairs a database with a pin within 5% of its
limit. One data pin qualified (``place8295/A``, 310 ps against 320 ps at SS).
The least slack was at the macros' clock gate outputs (316 ps), which the
repair leaves to the tree::

   fix: least slew slack 1.2% and capacitance slack 50.4% of the limit
   [INFO RSZ-0034] Found 1 slew violations.
   [INFO RSZ-0038] Inserted 2 buffers in 1 nets.
   fix: 2 cells added, resized or moved
   eco_route: 3 nets routed again, 1 of them had wires

fix-02: the router stops again
------------------------------

fix-02 (commit 8e8183c) kept every other wire. The router took those wires as
initial routing, yet its first pass over the die already found 127
violations, and its second 113, although only three nets had changed. After
60 minutes it stopped in the same way as fix-01::

   [ERROR DRT-1231] Pin u_slice_7.u_staging.g_entry\[0\].words_q\[84\]$_DFF_P_/D does not have access point

The router's report of its second pass showed the cause. 111 of the 113
violations were M2 spacing between the VDD or VSS rails and a clock net. Of the
1,737 clock nets, 68 carry one of the tree's non-default rules (``CTS_NDR_*``,
double spacing), and each of the five violating nets that were looked up had
one. fix-03 below
confirms it: without the rules the same database gave 3 violations. The other two were cut spacing on the new
net. Read back from the database, those nets break their own rule's spacing
to the rails, although the flow's route ended with no violation. The
router's later passes work on those places and may rip up the nets around
them. The pin it stopped on belongs to a flop 17 um from one of them, clocked
by a leaf of the same tree (``clknet_0_u_slice_7.u_staging.g_entry[0].entry_clk``
at x = 287 um, the flop at x = 304 um). The report was overwritten by the next
run's, so only the lines quoted here and the counts above remain, and fix-01's
report was not kept.

Two changes followed:

* ``eco_route`` takes the non-default rule off every net that keeps its wires
  while the router runs, and puts it back afterwards. A rule only matters to
  a net that is routed (commit 4d2cebc).
* Should the router still stop on a pin without access point, the net on that
  pin is routed again with the changed ones and the router runs once more.
  The pin is read from the router's log, because the Tcl error holds only the
  message id (commit 5f9fea2). In the fix stage this retry has not been needed since. ECO 1's first route
  on flow-09 started it once, and that attempt was stopped for memory.

fix-03: the repair routes clean
-------------------------------

fix-03 (commit 4d2cebc, same trigger and database) repaired the same pin with
two buffers and routed the three nets in 39 minutes, on 8 threads, with no
retry::

   eco_route: 68 nets keep their wires without their non-default rule
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 0.
   eco_route: attempt 1 routed in 39 minutes

.. list-table:: Router passes
   :header-rows: 1

   * - Run
     - Pass 0
     - Pass 1
     - Pass 2
     - End
   * - fix-01 (flow-08, 8 nets)
     - 179
     - 114
     - stopped, DRT-1231
     - no database
   * - fix-02 (flow-09, 3 nets)
     - 127 (28 min)
     - 113 (23 min)
     - stopped, DRT-1231
     - no database
   * - fix-03 (flow-09, 3 nets)
     - 3 (17 min)
     - 0 (15 min)
     -
     - routed, 39 min in all

The three violations of the first pass were shorts of the new nets (one each
on M2, M3 and M6), which the second pass removed. The total wire length
changed from 375,117 um to 375,114 um. Every pass still visits the whole
die, so routing a few nets costs about as much as one pass of the full
route.

Sign-off of the repaired database
---------------------------------

The whole sign-off ran on fix-03's database (``signoff run
signoff/ackee_mdp.toml -j 4`` in a worktree at commit 4d2cebc, about 47
minutes) and gave SIGNOFF PASS with 28 checks passed. Lock, frozen,
rebuilt, antenna, levels and faults had nothing to judge there: the worktree
had no copy of the lock beside it, and that commit listed no committed views.

.. list-table:: flow-09 before and after the repair (SS, TT, FF; ps)
   :header-rows: 1

   * - Figure
     - signoff-04 (flow-09)
     - fix-03
   * - Setup, func
     - +46.4, +157.4, +213.7
     - +46.9, +159.5, +212.7
   * - Setup, shift
     - +750.2, +843.8, +895.5
     - +750.2, +843.8, +895.5
   * - Hold, func and shift
     - +24.7, +15.0, +6.4
     - +24.8, +15.3, +5.9
   * - Cells placed
     - 49,492
     - 49,494
   * - Static drop
     - 1.15%
     - 1.15%
   * - Router violations, DRC markers
     - 0, 0
     - 0, 0

The fast-corner hold fell by 0.5 ps. Which path moved has not been traced,
nor has the repaired pin's new slew in the sign-off report been read.

The stage now triggers at the limits themselves (``set trigger 0`` in
``fix.tcl``), because each repair costs a pass of the router over the die.
ACKEE_FIX_TRIGGER is only for trials like this one.
