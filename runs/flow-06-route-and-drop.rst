flow-06: first routed block and its supply drop
===============================================

The flow-04 settings were run through routing and the final report on the
RTL of 08:52 (42,114 cells after synthesis).

Global routing had no overflow (19.7% of the resources, 465,130 um). Its
repair added 144 hold buffers. Detailed routing took 63 minutes on 8 threads
and ended clean::

   [INFO DRT-0199]   Number of violations = 14805.
   [INFO DRT-0199]   Number of violations = 1334.
   [INFO DRT-0199]   Number of violations = 602.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.

377,820 um of wire and 502,191 vias; M7 carries 2,487 um, M8 and M9 none.

Timing on the final database with the flow's extracted parasitics, read in
one session with both corners, in sign-off's functional view:

.. list-table::
   :header-rows: 1

   * - corner
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
   * - slow
     - 41.9
     - 0
     - 26.2
   * - fast
     - 260.5
     - 0
     - 4.3

The worst setup path is the macro read path (u_slice_7.u_read_0.rd_data[26],
41.9 ps); the worst hold endpoint is a macro write-data pin
(u_slice_5.u_bank_1.u_macro/wdata_in[15], 4.7 ps). Power at the slow corner
with the default activity is 81.8 mW, of which the macros take 50.4 mW.

The final report's drop analysis failed the budget by far::

   Worstcase IR drop: 5.84e-02 V
   Percentage drop  : 9.27 %

The voltage file put the worst cells in the macro row between the pairs
(x 151.8 um, y 35.9 um), not at the macros (5 mV). There the core M5 straps
meet no M6 strap, so the cells' current ran along 17 um of M5 to the bands.
Candidate grids were tried on the flow-04 clock-tree database with the same
analysis:

.. list-table::
   :header-rows: 1

   * - grid
     - worst drop (mV)
     - average (mV)
   * - as routed
     - 58.4
     - 13.2
   * - M8 at 8.64 um, macro M5 at 1.08 um
     - 47.3
     - 9.4
   * - core M5 climbing to M8
     - 25.5
     - 2.6
   * - and core M5 at 5.4 um
     - 9.5
     - 1.8

The last grid is now the flow's, and the whole flow runs again from the
floorplan (flow-07). This analysis uses 0.63 V and the slow corner's default
activity; sign-off judges the drop at the typical corner with the workload's
activity and 3 mW a macro, which this run did not check.
