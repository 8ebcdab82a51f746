flow-17-measure: clock tree, power, area, worst setup and drop of release 1.3
============================================================================

Measured on 2026-12-24 from flow-17's databases in the main checkout (design,
flow and late-change files of commit 904fa8f; the measuring scripts are those
of commit 25b88bc): the base's ``build/flow/fix.odb``, ECO 1's and ECO 2's
``final.odb``, each with its own sign-off extraction and power run of flow-17.

* ``make clock-report`` (one openroad session at SS and one at FF, 4 threads)
  into ``build/clock-17``, and with ``CLOCK_DB``, ``CLOCK_SPEF`` and
  ``CLOCK_OUT`` set for each late change.
* ``make power-groups`` on ``build/signoff/ackee_mdp`` and each late change's
  sign-off folder. The groups add up to ``power_mw`` in all three (PASS).
* ``make area-breakdown`` on the base (11 minutes, 2 threads). It was not run
  on the late changes.
* The worst setup path read from sign-off's ``timing/func/SS/setup.rpt`` of
  the base, the cell locations from ``fix.odb``.
* The worst point of the static drop read from sign-off's
  ``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv`` of the base.

Clock tree and power of the base
--------------------------------

.. list-table:: Base, release 1.2 (flow-15 record) against release 1.3
   :header-rows: 1

   * - Figure
     - 1.2
     - 1.3
   * - ``core_clk`` tree buffers (area)
     - 555 (105.4 um2)
     - 553 (104.2 um2)
   * - Clock gates (32 macro, 24 register)
     - 56 (14.7 um2)
     - 56 (14.7 um2)
   * - Levels from the pin to a register
     - 14
     - 15 (two buffers at level 15)
   * - Leaf drivers, mean and largest fanout
     - 432, 22.2, 30
     - 425, 22.6, 30
   * - Register insertion delay at SS, least / mean / largest
     - 370.5 / 417.8 / 437.8
     - 369.1 / 416.6 / 436.8
   * - Register insertion delay at FF
     - 221.1 / 250.8 / 268.8
     - 219.8 / 248.4 / 263.3
   * - Macro clock pins at SS (mean)
     - 428.1, 10.3 ps after the registers' mean
     - 420.2, 3.6 ps after it
   * - Macro clock gates at SS (mean)
     - 278.7
     - 271.0
   * - Register clock gates at SS (mean)
     - 295.2
     - 293.7
   * - Registers listed as timing offsets, mean before the register mean, SS / FF
     - 24.1 / 12.5 (505 registers)
     - 37.5 / 19.9 (420 registers)
   * - Power: clock network
     - 3.037 mW (638 cells)
     - 2.950 mW (628 cells)
   * - Power: registers
     - 7.865 mW
     - 7.873 mW
   * - Power: hold buffers
     - 0.923 mW (3,107)
     - 0.848 mW (2,898)
   * - Power: other buffers
     - 6.039 mW
     - 6.046 mW
   * - Power: combinational
     - 2.947 mW
     - 2.959 mW
   * - Power: macros (table and beyond it)
     - 66.787 + 48.000 mW
     - 66.787 + 48.000 mW
   * - Hold buffers from input ports
     - 2,022 (147.40 um2)
     - 1,793 (130.71 um2)
   * - Hold buffers on scan inputs
     - 555 (40.46 um2)
     - 564 (41.12 um2)
   * - Hold buffers on macro input pins
     - 504 (36.74 um2)
     - 380 (27.70 um2)
   * - Hold buffers on register D pins
     - 26 (1.90 um2)
     - 161 (11.74 um2)

The specification's targets were about 390 ps of register insertion delay at
SS, and the listed registers about 36 ps (SS) and 27 ps (FF) before the mean.
The insertion delay is still 26.6 ps over, and the listed registers meet the
SS figure but not the FF one. Hold buffers were not split by the stage that
added them, and the cause of each change from 1.2 (the fix stage's clock-net
driver swaps, the new placement) was not traced.

Late changes (clock report and power groups only): register mean at SS
416.7 ps in both; listed registers 37.6 (ECO 1) and 37.4 ps (ECO 2) before
it; clock network 2.964 and 2.954 mW.

Area added after synthesis (base)
---------------------------------

From ``make area-breakdown`` (``build/area-17/area_breakdown.log``)::

  area: synthesized cells and macros                     42367   10887.43   45.656
  area: clock tree: balancing delays                        42       3.06    0.013
  area: clock tree: tree builder buffers                   505     100.02    0.419
  area: clock tree: trunk, taps and gate buffers            25       6.09    0.026
  area: hold buffers: from input ports                    1793     130.71    0.548
  area: hold buffers: macro input pins                     380      27.70    0.116
  area: hold buffers: register D pins                      161      11.74    0.049
  area: hold buffers: scan inputs (SI)                     564      41.12    0.172
  area: port buffers                                      1374     100.32    0.421
  area: repair buffers                                    2772     253.84    1.064
  area: reset distribution buffers                          86      11.31    0.047
  area: resized cells (area change)                         76       5.23    0.022
  area: synthesized cells removed                         3745    -274.26   -1.150
  area: final (utilization as check-targets counts it)           11304.32   47.404

Worst setup path of the base
----------------------------

Sign-off's worst functional path at SS (+60.2 ps) starts at the ``core_rst_n``
port and ends at ``u_slice_5.u_read_0.rd_data[28]``'s D pin. Its parts, from
``setup.rpt``:

* The 400 ps input budget is counted from the reference pin
  ``u_slice_1.u_full_empty.full_q[9]``, whose clock arrives at 447.0 ps with
  the late derate. The capturing register hangs on
  ``clkbuf_leaf_27_clock_tap_1_out`` and its clock arrives at 371.0 ps with
  the early derate: the capture is 76.0 ps ahead of the launch. Both clocks
  share the trunk, ``clock_tap_1`` and ``clkbuf_0_clock_tap_1_out`` (357 ps
  late), but the launch is a port, so the report takes no reconvergence
  credit for that shared part (0.0 ps).
* The reset takes 483 ps from the port to the D pin: 173 ps through the pin
  buffer and the trunk to ``rst_branch_slot1``, 43 ps in that branch buffer
  (28 leaves, 73 fF), 118 ps to and through ``rst_leaf_slot1_12`` (the leaf
  buffer at y = 5.9 um, about 50 um below its branch at y = 55.1 um), 64 ps
  in the AND2 that gates 32 read-data bits, and 86 ps in the bit's OA211.
* 30 ps of clock uncertainty and 17.7 ps of setup time.

Release 1.2's worst path (+81.9 ps) was another one, and flow-15's databases
are no longer on this machine, so the same path there was not compared. The
path meets its goal; no change was made.

Static drop
-----------

The worst point of both rails is at the clock leaf buffer
``clkbuf_leaf_17_clock_tap_1_out`` at (151.6, 35.4) um, 1.5 um west of
``u_slice_5.u_bank_0``'s macro (x from 153.1 um) at the die's mid-height:
VDD at 0.692962 V and VSS at 6.93 mV. Sign-off's VDD log: worst drop 7.04 mV,
1.01%, average 1.62 mV.

Port-register clock spread
--------------------------

The project's target check (``make check-targets``, slow corner, 2,404 port
registers) reads 37.7 ps: its earliest register is
``u_ingress.msg_words_p1[130]``, a listed register at 248.9 ps against the
mean of 286.6 ps, so the spread it judges is the listed registers' intended
lead. Sign-off's port skew, which leaves the 420 listed registers out, is
30.7 ps at SS (``u_slice_6.u_staging.head_q[0]`` at 385.9 ps against 416.6 ps)
against its 53.3 ps limit.
