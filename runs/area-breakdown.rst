Area added after synthesis on flow-09
=====================================

Utilization on flow-09's database is 49.1%, while the outline was sized for
46% of the synthesized cells and macros. The cells that the flow
added are split into classes to find which of them have a cause that can be removed.
The band needs 49.0% or less, which is 11,684.9 um2 of the 23,846.8 um2 core,
so at least 26.5 um2 must go.

Method
------

``make area-breakdown`` reads ``build/flow/fix.odb`` with the slow and fast
liberty and compares it by instance name with ``build/flow/floorplan.odb``.
The floorplan's netlist is the synthesized one after scan insertion and tie
repair, so scan flops count as synthesized. Area is counted as
``make check-targets`` counts utilization, so the classes add up to its 49.1%.
Fill and decap cells (78,508) and well taps (5,661) are not counted, and the
kit places no end caps.

* A new cell reached from ``core_clk`` or ``fabric_clk`` through buffers,
  inverters and clock gates is a tree cell. Its level counts the new cells
  from the port, and one whose output drives nothing is a dummy load.
* Other new cells are classed by the name their tool gave them (``hold``,
  ``input``/``output``/``scan_out_buffer_``, ``place``/``wire``/``load_slew``).
  An unknown name fails the run.
* A hold buffer is followed down its chain to the pins it feeds. The shortest
  path through each pin (placement parasitics) gives the endpoint and tells
  a port input from a register.

The hold step runs one path search per fed pin and takes 20 to 22 minutes
with two threads. The target fails on a missing database or liberty, and on
the two databases swapped (``floorplan.odb`` read against ``fix.odb``), where
the synthesized buffer ``_40799_`` has no class.

Breakdown
---------

From ``make area-breakdown`` on flow-09's ``fix.odb``:

.. list-table::
   :header-rows: 1

   * - class
     - cells
     - um2
     - points
   * - synthesized cells and macros
     - 42,151
     - 10,873.60
     - 45.598
   * - synthesized cells removed
     - -3,610
     - -263.77
     - -1.106
   * - repair buffers
     - 2,819
     - 262.45
     - 1.101
   * - resized cells (area change)
     - 61
     - 5.04
     - 0.021
   * - port buffers
     - 1,375
     - 100.56
     - 0.422
   * - clock tree: tree builder buffers
     - 1,632
     - 305.57
     - 1.281
   * - clock tree: dummy loads
     - 1,202
     - 138.64
     - 0.581
   * - clock tree: trunk, taps and gate buffers
     - 20
     - 4.78
     - 0.020
   * - clock tree: balancing delays
     - 27
     - 1.97
     - 0.008
   * - hold buffers: from input ports
     - 2,899
     - 211.34
     - 0.886
   * - hold buffers: scan inputs (SI)
     - 963
     - 70.20
     - 0.294
   * - hold buffers: macro input pins
     - 12
     - 0.87
     - 0.004
   * - hold buffers: register D pins
     - 2
     - 0.15
     - 0.001
   * - final
     - 
     - 11,711.41
     - 49.111

The flow added 837.8 um2 in all. No tie cell is new, and 16 of the
floorplan's 38 tie cells were removed (0.70 um2, counted with the removed
cells). Every hold buffer fed pins of one group only. All hold buffers are
``BUFx2_ASAP7_75t_R``.

Repair buffers and removed cells
--------------------------------

Global placement removed the synthesized buffer trees (3,565 ``BUFx2``) and
its timing-driven repair built new ones (the ``place`` buffers, 2,711 cells),
with a few long-wire and slew buffers. The two classes cancel to 1.3 um2, so
there is nothing to gain here. The 27 ``wire`` buffers of ``BUFx12f_ASAP7_75t_R``
each drive one load (7.09 um2), which is the long-wire repair's choice for the
row-long nets.

Clock tree
----------

The tree builder's leaf buffers are mostly ``BUFx8_ASAP7_75t_L`` (1,737 cells,
303.9 um2, mean fanout 6.1 and at most 13, dummy loads included). The 245
``BUFx12f_ASAP7_75t_L`` have a mean fanout of 7.8. Levels 13 to 16 hold
2,491 of the 2,881 tree cells, because the placed trunk, the balanced tree
and up to six balancing delays come before the builder's own levels.

The 1,202 dummy loads (138.64 um2, 0.581 points) are cells whose outputs drive
nothing. The builder adds them to even out the load of its leaf buffers
(``CTS-0207 Dummy loads inserted`` in the clock tree log, 26 to 36 on each
staging gate net). They can be turned off with the builder's
``-dont_use_dummy_load``.

Hold buffers
------------

Port inputs take 2,899 of the 3,876 hold buffers. Every input port is given
``-min 0`` against the registers' mean clock arrival, so an input register
clocked after the mean sees a negative hold slack before the 10 ps hold
uncertainty and the flow's 10 ps ``HOLD_SLACK_MARGIN`` are added. The
clock tree log shows these endpoints (``msg_words_p1``, ``addr_p1``,
``writeback_addr``) at the top of the hold repair.

The macro clocks are not a cause. Only 12 buffers feed macro pins. ``fix.odb`` was timed
with the sign-off extraction of the final database (the fix
stage's ``SS.spef`` and ``FF.spef``, func mode, scan_en held low):

.. list-table::
   :header-rows: 1

   * - path
     - launch latency
     - capture latency
     - slack
   * - hold, ``write_data[59]`` to ``u_slice_4.u_bank_0.u_macro/wdata_in[59]``, FF
     - 244.2 ps
     - 249.1 ps
     - +6.4 ps
   * - setup, ``u_slice_4.u_bank_1.u_macro`` to ``u_read_1.rd_data[27]``, SS
     - 452.5 ps
     - 402.5 ps
     - +637.0 ps

The macro write pins hold the design's worst hold slack at FF, and the macro
clock there is 5 ps later than the launching register. A later macro clock
would take hold margin away from these pins and add buffers. An earlier one
would free the 12 buffers (0.87 um2) and still leave the read path above
+600 ps at SS, but the gain is too small to matter. Note that this session's
worst setup at SS is +38.3 ps, not sign-off's +46.4 ps, so it is not a
replacement for sign-off's numbers.

The 963 scan buffers hold the shift paths, where one flop's output feeds the
next flop's SI directly. Those holds are real at any shift frequency.

Port buffers
------------

Global placement buffers 803 inputs and 556 outputs, and the stitch step adds
16 scan output buffers. Sign-off requires every switching port to be driven
through a buffer, so this class stays.

Recommended changes
-------------------

Nothing in the flow was changed or run again. The savings are the cells'
area, so the true figure after a run will differ.

.. list-table::
   :header-rows: 1

   * - change
     - saving
     - risk
   * - ``flow/scripts/cts.tcl`` line 159: add ``-dont_use_dummy_load`` to ``CTS_ARGS``
     - up to 138.6 um2 (0.58 points, to about 48.5%)
     - leaf skew inside a tap grows, which the tap balance does not correct. Hold FF (+6.4 ps) is repaired again by the flow at some cost in buffers. The SS setup (+46.4 ps) is on the ``core_rst_n`` input path, which moves with the register arrival spread
   * - ``flow/constraints/func.sdc``: a ``-min`` input delay above 0 on the core_clk inputs (lines 41, 49, 56, 64)
     - part of 211.3 um2
     - valid only if the driving side guarantees that minimum, which these notes cannot show
   * - ``flow/config.mk`` line 57: ``HOLD_SLACK_MARGIN`` from 10 to 5
     - part of 282.6 um2
     - hold FF at sign-off would fall towards +1.4 ps, so it is not recommended

The first change alone covers the 26.5 um2 that the band needs, with room to
spare. How many port hold buffers a given ``-min``
value removes could not be estimated without a run.

Open points
-----------

* None of the savings was measured by a flow run, and sign-off was not run.
* The hold groups use placement parasitics, so a pin near zero slack could
  fall in another group with the routed parasitics.
* Smaller leaf buffers (``BUFx4`` in place of ``BUFx8``) or a larger sink
  cluster might also save area, but by how much was not estimated.
