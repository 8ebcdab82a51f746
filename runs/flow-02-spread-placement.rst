flow-02: spread placement and the first detailed placement
==========================================================

In flow-01 the placer packed the cells to its target density of 0.62 and
pulled the staging flops of cores 3, 6 and 7 about 60 um west of their slots,
towards the link input. With the target density at the uniform lower bound
plus 0.05 (PLACE_DENSITY_LB_ADDON), the cells spread over the whole row and
every core's staging centroid moved towards its own slot, at 6% more wire.

.. list-table:: staging centroid x after global placement (um)
   :header-rows: 1

   * - core
     - 3
     - 6
     - 7
   * - density 0.62
     - 224.8
     - 225.2
     - 228.5
   * - lower bound + 0.05
     - 260.8
     - 247.3
     - 262.7

The first detailed placement then stopped::

   [WARNING DPL-0004] Placed in rows check failed (1000).
   [ERROR DPL-0033] detailed placement checks failed.

All 1,000 listed cells were the fixed end caps at the start of the rows east of
each pair. The half-density strips kept for the ECOs began exactly there, and
the detailed placer does not accept a fixed cell inside a partial blockage.
Removing the odb halos (the rows cut by the tap step are the keep-out) did not
change it. The ECO strips are now soft blockages that start 0.5 um further
east, and the check script tests the keep-out as rows cut around each macro.

Timing with placement parasitics after repair_design and detailed placement
(sign-off's SDC view), and global routing of the same database:

.. list-table::
   :header-rows: 1

   * - stage
     - slow setup WNS (ps)
     - slow setup TNS (ps)
     - fast hold WNS (ps)
     - overflow
     - wire (um)
   * - global placement, density 0.62 (flow-01)
     - -23.0
     - -46
     - -4.8
     - 0
     - 384,938
   * - global placement, lower bound + 0.05
     - -58.8
     - -1,195
     - -11.4
     - 0
     - 408,873
   * - detailed placement, lower bound + 0.05
     - 48.8
     - 0
     - -10.6
     - 0
     - 421,823

The global-placement figures are taken before any buffering of long wires;
repair_design mends both scan-output paths and the reset fan-out. After
detailed placement there are 42,952 cells (6,499 um2), 91 of them RVT and none
SLVT, and the floorplan check passes 13 of 13. Hold is repaired only after the
clock tree, so the fast-corner hold figure is expected to be negative here.
