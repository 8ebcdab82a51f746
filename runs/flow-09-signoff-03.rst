flow-09 and signoff-03: the macro feed widened
================================================

flow-09 ran the whole flow again on commit fd50337, whose grid has M9 straps
at 10.8 um in place of 21.6 um and 0.408 um macro M5 straps in place of
0.12 um (see signoff-02). The fix stage of commit 5b93527 then found no slew
or capacitance miss with the sign-off parasitics and took the final database
over unchanged::

   fix: 0 slew and capacitance misses

signoff-03 is the whole sign-off on that database
(``signoff run signoff/ackee_mdp.toml --record``).

.. list-table::
   :header-rows: 1

   * - stage
     - figure
     - flow-08 / signoff-02
     - flow-09 / signoff-03
   * - clock tree
     - worst setup after repair (flow)
     - +8.2 ps
     - +3.8 ps
   * - global route
     - overflow, resources used
     - 0, 19.8%
     - 0, 19.9% (M5 7.5%)
   * - detailed route
     - violations by iteration
     - 15,257 to 0 in 6
     - 15,175 to 0 in 5, 88 minutes
   * - final
     - cells, cell area
     - 49,421, 7,210 um2
     - 49,492, 7,217 um2
   * - final
     - flow's drop (slow corner, default activity)
     - 1.72%
     - 1.68%
   * - sign-off
     - setup func SS, hold func FF
     - +21.7 ps, +0.9 ps
     - +46.4 ps, +6.4 ps
   * - sign-off
     - slew misses
     - 1 (0.3211 ns against 0.32)
     - 0
   * - sign-off
     - drop VDD, VSS
     - 2.32%, 2.31% (16.3 mV at a macro)
     - 1.15%, 1.14% (8.1 mV at a clock buffer)

signoff-03 passed every check that it ran except ``ir``, and that failed only
because the two drop rows of the pending list no longer had a miss under
them::

   fail pending/drop/VDD: nothing fails under the pending row ackee_mdp:ir:drop/VDD: remove the row
   SIGNOFF FAIL ackee_mdp (not signed off): 27 passed; failed: ir

The drop at the macros fell from 16.3 mV to below the cells' own, and the
worst point is now a clock buffer between two register-file pairs (246.9,
32.1 um). Setup improved by 25 ps at the slow corner, although the flow's
estimate after the tree was about 4 ps worse than flow-08's, and the slew miss of
signoff-02 did not recur. Timing in both modes:

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS / TT / FF (ps)
     - hold SS / TT / FF (ps)
   * - func
     - +46.4 / +157.4 / +213.7
     - +24.7 / +15.0 / +6.4
   * - shift
     - +750.2 / +843.8 / +895.5
     - +24.7 / +15.0 / +6.4

The rows were removed, and signoff-04 ran the whole sign-off again on the same
database with ``--record``, which wrote ``runs/signoff.csv``::

   SIGNOFF PASS ackee_mdp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures equal signoff-03's.

The project's own checks on this database: ``make xcheck`` 86 of 86 (43 on the
RTL, 43 on the final netlist), ``make scan-shift`` 16 of 16 chains, and
``make check-targets`` 5 of 6, where utilization is 49.1% against 46% within
3 points.
