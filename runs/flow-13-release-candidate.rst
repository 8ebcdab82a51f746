flow-13: the three revisions with the reset distribution and margins
=====================================================================

flow-13 built the base and both late changes in the main checkout with an
emptied build folder, and signed each revision off with ``--record``. It is
the run behind the release 1.1 figures. It did not run as one ``make -j2
signoff`` from a fresh clone (see below).

How it ran
----------

* Base: ``make fix FLOW_CORES=8`` from synthesis, started at commit 2070d80.
  The fix stage ran with the hold margin of 12 ps that commit fd04923 then
  committed unchanged. The fix stage's stamp still held the earlier file, so
  it was written again by hand and the database kept.
* Base views built and committed (55ebe4b), then ``make signoff-base
  SIGNOFF_FLAGS=--record``: SIGNOFF PASS, 29 checks, and the own checks.
* Late changes at 7d279e6: ``make eco1`` and then ``make eco2`` (6 threads
  each), their views built and copied into ``views/``, then ``make
  signoff-eco1`` and ``signoff-eco2`` with ``SIGNOFF_FLAGS=--record``.
* Release runs: ``signoff run --release`` on the base (SIGNOFF PASS, 30
  checks) and on ECO 1 (SIGNOFF PASS, 31 checks). ECO 2 failed one goal, so
  it has no release run.

The base is the same design as flow-12's: the same 1,340 hold buffers with
the same names in the fix stage, and the same sign-off figures to the last
digit.

Results
-------

.. list-table:: Release 1.0 (flow-11) against flow-13 (ps unless stated)
   :header-rows: 1

   * - Figure
     - Base 1.0
     - Base 1.1
     - ECO 1 1.0
     - ECO 1 1.1
     - ECO 2 1.0
     - ECO 2 1.1
   * - Setup func SS / TT / FF
     - +2.4 / +139.7 / +207.1
     - +74.5 / +211.6 / +280.7
     - +8.8 / +146.1 / +216.1
     - +65.4 / +208.7 / +280.0
     - +2.0 / +139.6 / +207.1
     - +74.2 / +210.2 / +279.1
   * - Setup shift SS / TT / FF
     - +766.6 / ... / ...
     - +794.1 / +871.9 / +915.8
     - +766.7
     - +793.7 / +871.7 / +915.6
     - +766.6
     - +794.1 / +871.9 / +915.8
   * - Hold, func and shift, SS / TT / FF
     - +26.1 / +14.4 / +5.0
     - +31.8 / +19.1 / +11.2
     - +22.5 / +10.0 / +3.5
     - +32.4 / +19.1 / +10.7
     - +26.1 / +14.4 / +5.0
     - +32.7 / +19.1 / +9.3
   * - Placed cells
     - 47,957
     - 49,462
     - 48,251
     - 49,762
     - 47,996
     - 49,517
   * - Cell area (um2)
     - 7,039
     - 7,149
     - 7,079
     - 7,190
     - 7,045
     - 7,157
   * - Utilization, own check / sign-off's with taps
     - 48.4% / 49.06%
     - 48.8% / 49.52%
     - 48.5% / 49.22%
     - 49.0% / 49.69%
     - 48.4% / 49.08%
     - 48.9% / 49.55%
   * - Power on the workload (mW)
     - 137.0
     - 137.1
     - 136.9
     - 137.0
     - 137.0
     - 137.2
   * - Static drop
     - 0.94%
     - 1.20%
     - 0.94%
     - 1.20%
     - 0.94%
     - 1.20%
   * - Port-register clock spread
     - 22.0
     - 33.8
     - 22.0
     - 33.7
     - 22.0
     - 33.7
   * - Cells added by the change
     -
     -
     - 294
     - 300
     - 39
     - 55
   * - Nets routed by eco_route / changed at sign-off
     -
     -
     - 1,109 / 1,188
     - 1,022 / 1,024
     - 152 / 222
     - 179 / 181

The ellipses are figures that the 1.0 records do not give.

The base's worst setup path at SS is now ``u_ingress.status_hold[55]`` to
``u_ahb.status_q[55]`` (+74.5 ps), not the reset. (Correction, flow-14
record: that path is the shift mode's worst, +794.1 ps. In the functional
mode the worst path at SS is still ``core_rst_n`` to
``u_slice_2.u_read_1.rd_data[31]``, +74.5 ps.) Hold buffers: 3,648 after the clock tree, 142 at global route and
1,340 in the fix stage, against 3,438 after the tree and none after routing
in 1.0. The fix stage's route took 37 minutes; the base's first route
went 14,845, 1,479, 636, 3, 2, 2, 0 violations in 33 minutes.

Own checks on each database: reset X-check 86 of 86, scan shift 16 of 16
chains (9,688, 9,720 and 9,698 flops), target check 6 of 6. The target
check's utilization of ECO 1 is 49.00% (7,190 um2 of cells and 4,494 um2 of
macros over 23,847 um2), on the band's edge.

Late changes
------------

Each change now judges the hold of its new registers and scan links on
sign-off's extraction of the base, because the placement estimate read the
base's own worst hold at -18.7 ps where sign-off reads +11.2 ps. ECO 1
found 55 of 72 pins under its margin of 22 ps. It buffered the worst 31
(+2.2 to +13.0 ps before the buffer) and reached its cap of 300 cells, so 24
(+13.3 to +21.6 ps) were left unbuffered. Sign-off then read +10.7 ps at FF.
ECO 2 buffered all 16 of its pins under the margin.

ECO 2 misses the hold goal by 0.7 ps: ``ahb_haddr[2]`` to
``u_ahb.word_q[0]`` has +9.3 ps at FF in both modes. The register is not
new, but the change rewired its input cone for the STALL read, and the hold
step looks only at new registers and links. (Correction, eco2-03 record: the
change does not edit that cone; two of its new flops joined the register's
clock leaf and delayed its clock.) It is listed in
``signoff/pending``. A repair needs the fix stage's hold repair run on the
change's routed database, or the step widened to the registers whose cones
the change edits, then the layout, views and sign-off again.

Changed nets: ``make trace-nets`` finds that the router changed the wires of
7 nets in ECO 1 and 2 in ECO 2 that ``eco_route`` did not route, each within
1 um of a rerouted wire, so they are neighbours the router moved to clear
its violations. In release 1.0 the gap was larger (79 and 70) because the 68
clock nets with a non-default rule, whose rule ``eco_route`` takes off for
the route, came back from the router in a new encoding with the same shapes.
Since flow-13's base has passed through the fix stage's route, its clock
nets already carry that encoding, and the late changes leave them
unchanged. The script was not changed.

Not run
-------

* ``make -j2 signoff`` from a fresh clone in one piece. Its figures are
  expected to equal flow-13's, since flow-12 and flow-13 agreed exactly, but
  it has not been run.
* ECO 2's release run.
* ``make check-views-cases`` on the new views.
