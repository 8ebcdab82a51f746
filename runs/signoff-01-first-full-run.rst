signoff-01: first full sign-off run on the routed block
=======================================================

``signoff run signoff/ackee_mdp.toml -j 12`` ran on the final database and GDS
of flow-06 (RTL of commit a8dd7a9, flow settings of commit c62e3e1 with the
route and final stages). It took 20 minutes. Every check ran, and 25 passed::

   PASS  slack        36 of 36 items passed, 208 s
   PASS  clocks       16 of 16 items passed, 1196 s
   PASS  lvs          7 of 7 items passed, 358 s
   PASS  routing      6 of 6 items passed, 669 s
   PASS  gatesim      24 of 24 items passed, 675 s
   FAIL  electrical   12 of 13 items passed, 201 s
           fail port_buffers: 4 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1], scan_out[2], scan_out[3]
   FAIL  ir           0 of 2 items passed, 752 s
           fail drop/VDD: 4.9039 % (at most 2), 34.3 mV at place9948 (150.795, 35.37)
           fail drop/VSS: 4.9966 % (at most 2), 35 mV at place9575 (151.821, 35.64)
   FAIL  drc          3 of 5 items passed, 913 s
           fail rule/M6.W.2: 17 of 'Max. vertical width of M6 : 640nm' at (320.97, 28.08) ...
           fail rule/V6.S.1-2-3: 974 of 'Min. spacing between V6 : 45nm' at (320.97, 27.39) ...
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for ackee_mdp: run once with --record, and commit it
   SIGNOFF FAIL ackee_mdp (not signed off): 25 passed; failed: ir, drc, electrical, record

Timing closes in both modes at every corner with extracted parasitics.

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS (ps)
     - setup TT (ps)
     - setup FF (ps)
     - hold SS (ps)
     - hold TT (ps)
     - hold FF (ps)
   * - func
     - +47.3
     - +179.3
     - +250.7
     - +19.2
     - +12.0
     - +0.7
   * - shift
     - +766.7
     - +838.8
     - +878.3
     - +19.2
     - +12.0
     - +0.7

Other figures of the run: 49,541 placed cells, 7,218 um2 of cells, core
345.0 x 69.1 um (23,847 um2), die 349.3 x 73.4 um (25,655 um2), 49.8%
utilization after the tree and repair, clock latency 450 ps and skew 43.5 ps
at SS, port-register spread 17.7 ps, clock slew 47.6 ps, 377,820 um of wire,
power 138.3 mW on the workload (macros 114.8 mW), 0 router violations.

Diagnosis
---------

* IR drop: the worst cells sit in the macro row between the pairs, where the
  core's M5 straps meet no M6 strap (M6 is kept free over the macro row), so
  their current runs along about 17 um of M5 to the bands. flow-06 traced it
  and reworked the grid (M5 straps at 5.4 um that climb to M8 through stacked
  vias in the macro row), which brought the flow's own estimate from 9.3% to
  1.5% on the clock-tree database. That grid has not been routed or signed off.
* DRC: both rules are broken only in the power grid: M6 shapes wider than
  640 nm at y 28.1 um, and the V6 via arrays between M6 and M7. The M6 to M7
  connection needs a wider cut pitch. The M6 markers have not been traced to
  their grid command yet.
* Port buffers: the scan chains are stitched after the flow buffers the ports,
  and chains 0 to 3 end on a flop that drives its scan output pin directly.
  The stitching must end each chain on an output buffer.
* Record: no figures were recorded, because the run is not clean yet.

Every miss stands in signoff/pending with its figure. Not run in this
session: the rework of the grid through routing, and an ECO on the routed
database for the four scan output buffers.
