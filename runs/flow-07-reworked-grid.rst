flow-07: the reworked grid through routing
==========================================

The whole flow ran again from the floorplan with the grid of flow-06 (core M5
straps at 5.4 um that climb to M8 through stacked vias in the macro row), on
the RTL of 08:52 and the settings of commit 99280ac.

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - area (um2)
     - slow setup WNS (ps)
     - slow TNS (ps)
     - fast hold WNS (ps)
     - overflow
   * - global placement
     - 42,617
     - 6,462
     - -101.1
     - -127
     - -12.2
     - 0 (18.7%)
   * - detailed placement
     - 42,685
     - 6,478
     - 87.3
     - 0
     - -11.9
     - 0 (18.5%)
   * - clock tree
     - 49,483
     - 7,213
     - 26.3
     - 0
     - 9.9
     - 0 (20.0%)
   * - final, extracted
     - 49,737
     - 7,233
     - 28.7
     - 0
     - 5.3
     - router: 0

Placement and tree figures use placement parasitics with the clock wires on
M5, the final ones the flow's extracted parasitics, both in sign-off's
functional view read in one session with both corners. The global-placement
misses are all scan-output paths before their long wires are buffered
(u_slice_7.u_read_1.half_p3 to scan_out[14], -101.1 ps). After the tree the
tightest setup paths are the core_rst_n fan-out (+26.3 ps); in the final
database it is the macro read path (u_slice_7.u_read_0.rd_data[31], +28.7 ps)
and the tightest hold endpoints are macro address and data pins
(u_slice_0.u_bank_1.u_macro/raddr_in[1], +5.3 ps at the fast corner).
Utilization is 46.0% after detailed placement; SLVT is 0.3% of the cells after
the tree. The tap and gate means spread over 14.3 ps at the slow corner.

Detailed routing took 85 minutes and ended clean (15,098, 1,649, 839, 28, 2,
2, 0 violations), with 380,106 um of wire and 508,227 vias. Every supply pin of
the final database has its net.

The final report's drop analysis (slow corner, 0.63 V, default activity,
81.0 mW of which the macros take 49.4 mW)::

   VDD  Worstcase IR drop: 1.27e-02 V   Percentage drop  : 2.02 %
   VSS  Worstcase IR drop: 1.11e-02 V   Percentage drop  : 1.76 %

against 9.27% and 9.34% in flow-06.

The first full sign-off run on the flow-06 database (signoff-01) then found
that the grid breaks two deck rules at the M5-to-M8 stacks (M6.W.2 17 times,
V6.S.1-2-3 974 times) and that scan_out[0] to [3] have no port buffer. Both
are fixed in the scripts after this run: the stacks are held to six rows and
columns at a 78 nm cut pitch (no M6 landing over 640 nm remains on the
clock-tree database, against 864, and the drop estimate there is 12.2 mV), and
the stitching puts a buffer on a scan output that has none. Neither fix has
been routed or signed off yet.
