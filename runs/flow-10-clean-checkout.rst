flow-10: the base block from a clean checkout
=============================================

flow-10 is the base run with every fix of the closure work, made as a new
user would make it. The repository was cloned at commit 4beb8e7 into a
fresh folder, its ``build/`` was linked to an empty cache folder, and
``make signoff FLOW_CORES=8 SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record`` ran
there with an empty ``HOME``. Synthesis started at 21:12 and the own checks
ended at 00:07, so the whole run took just under three hours on 8 threads
(detailed routing 87 minutes).

During detailed routing the checkout was moved forward to commit e2965d0,
and before the fix stage to b00f99f. The commits in between change the fix
stage's scripts (``fix.tcl``, ``eco_route.tcl``), the Makefile's sign-off
recipe, which the running make had already read, and files outside the flow,
but no input of the stages from synthesis to the final report. The fix stage
and the own checks therefore ran with the files of b00f99f.

What changed since flow-09
--------------------------

* The flow's layer and via parasitics are fitted to the sign-off extraction
  (``flow/scripts/rc.tcl``, the parasitics correlation record). The
  platform's values made the global-route estimate 23% too resistive.
* Slew is repaired with a 15% margin, because long nets still come out about
  15% slower at sign-off than in the estimate.
* The tree builder places no dummy loads (139 um2 on flow-09, see the area
  breakdown record).
* The fix stage repairs only a pin over its limit and routes the changed nets
  with the clock tree's non-default rules taken off the kept nets (fix-02
  and fix-03).

Stage figures
-------------

.. list-table:: flow-09 against flow-10 (flow's own figures)
   :header-rows: 1

   * - Stage
     - flow-09
     - flow-10
   * - Repair after placement
     - 97 buffers in 30 nets
     - 174 buffers in 66 nets
   * - Tree and hold repair
     - 3,765 hold buffers, worst setup +3.8 ps
     - 3,438 hold buffers, worst setup +33.6 ps
   * - Global route
     - 33 setup endpoints repaired, 111 hold buffers, no overflow
     - no setup violation, 178 hold buffers, no overflow
   * - Detailed route
     - 0 violations after 5 passes, 81 minutes
     - 0 violations after 5 passes, 87 minutes
   * - Fix stage
     - no pin over its limit
     - no pin over its limit (least slew slack 0.2% of the limit)

Sign-off
--------

The run's sign-off (signoff-05) passed 28 checks and failed one::

   ERROR rebuilt      0 of 1 items passed, 0 s
           error run: rebuilt.built: there is no file build/views/base/*.lef
   SIGNOFF FAIL ackee_mdp (not signed off): 28 passed; failed: rebuilt; ...

At commit 4beb8e7 ``make signoff`` built no views before the sign-off, and the
committed views were flow-09's, so the check could not pass on a new
database. ``make signoff`` now builds each revision's views before its
sign-off (commit d2c2d93), and flow-10's views were committed (commit
8caf2fc). The sign-off then ran again on the same database (signoff-06,
``--record``).

signoff-06 gave SIGNOFF PASS with 29 checks passed (rebuilt 6 of 6 among
them) and the same figures as signoff-05, and renewed ``runs/signoff.csv``.

The project's own checks in the same run: four-state reset simulation 86 of
86 (RTL and final netlist), scan shift 16 of 16 chains (9,688 flops), target
check 6 of 6 with utilization 48.4%.

.. list-table:: Base figures (SS, TT, FF; ps)
   :header-rows: 1

   * - Figure
     - flow-09 (signoff-04)
     - flow-10 (signoff-05)
   * - Setup, func
     - +46.4, +157.4, +213.7
     - +2.4, +139.7, +207.1
   * - Setup, shift
     - +750.2, +843.8, +895.5
     - +766.6, +842.1, +883.3
   * - Hold, func and shift
     - +24.7, +15.0, +6.4
     - +26.1, +14.4, +5.0
   * - Cells placed
     - 49,492
     - 47,957
   * - Standard-cell area
     - 7,217 um2
     - 7,039 um2
   * - Utilization (own check)
     - 49.1%
     - 48.4%
   * - Static drop
     - 1.15%
     - 0.94%
   * - Port-register clock spread
     - 21.2 ps
     - 22.0 ps
   * - Power on the workload
     - 138.3 mW
     - 137.0 mW

Setup at SS is worse
--------------------

Every path but one has at least +31 ps at SS. The worst runs from
``core_rst_n`` (400 ps of input budget) through its buffer tree and a hold
buffer to ``u_slice_5.u_full_empty.wait_take``, with +2.4 ps. flow-09's worst path
(+46.4 ps) also started at ``core_rst_n``. The flow now times the block on
parasitics close to sign-off's, where the platform's were about 20% too
slow, so its repair stops when the flow sees the path met and no longer
leaves that much in hand. A setup margin in the flow's repair, or a reset
tree built ahead of placement, is the next step. It has not been run.

Hold at FF fell from +6.4 to +5.0 ps, with 327 fewer hold buffers after the
tree. The utilization is now inside the band on the target check's count of
standard cells and macros (48.4% against 46% within 3 points), mainly
because the tree builder adds no dummy loads. Sign-off's own utilisation
figure, 49.1%, also counts the 165 um2 of well taps, and on that count the
block sits 0.05 points over the band's edge.
