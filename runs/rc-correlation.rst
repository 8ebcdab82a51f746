Parasitics correlation on flow-09
=================================

The flow times and repairs the block on three kinds of parasitics. Placement
and clock tree use the wire estimate of ``set_wire_rc``, the route stage uses
the global-route estimate with the per-layer values of ``set_layer_rc``, and
the final report extracts the routed wires with the kit's extraction rules.
Sign-off extracts with the same rules after setting the cut resistances. All
of them were compared with the sign-off extraction on flow-09's routed
database, and new layer values were fitted from it (``flow/scripts/rc.tcl``).

``make rc-correlation`` (``mk/rc.mk``) read ``build/flow/fix.odb`` and
``build/signoff/fix-input/parasitics/SS.spef``. That SPEF is the sign-off
extraction of the same database and matches the one of signoff-04 in
everything but its date line. Every session loaded the slow Liberty files
and the functional SDC. Delays and slews below are at the SS corner without
OCV derates on the wire, in ps.

Per layer and per cut
---------------------

The routed length of each net by layer and its cuts come from the database's
DEF. A least-squares fit of the sign-off resistance of all 50,135 routed nets
against length by layer and cuts leaves a median error of 0.2% a net, so the
values below are the extraction's own. The capacitance fit is looser (median
error 12.5% on signal nets, 6.3% on clock nets), because the coupling depends
on the neighbours. No signal or clock wire runs on M1, M8 or M9.

.. list-table:: Resistance (ohm/um) and capacitance (fF/um)
   :header-rows: 1

   * - layer
     - signal wire (um)
     - R sign-off
     - R platform
     - R rc.tcl
     - C sign-off, signal
     - C sign-off, clock
     - C platform
     - C rc.tcl
   * - M2
     - 78,883
     - 29.7
     - 46.2
     - 31.0
     - 0.175
     - 0.166
     - 0.185
     - 0.175
   * - M3
     - 115,356
     - 31.3
     - 36.3
     - 32.7
     - 0.144
     - 0.147
     - 0.154
     - 0.144
   * - M4
     - 87,390
     - 18.0
     - 20.3
     - 18.8
     - 0.180
     - 0.181
     - 0.189
     - 0.180
   * - M5
     - 17,342
     - 19.0
     - 19.3
     - 19.9
     - 0.142
     - 0.099
     - 0.172
     - 0.142
   * - M6
     - 41,796
     - 11.9
     - 11.9
     - 12.4
     - 0.160
     - 0.150
     - 0.176
     - 0.160
   * - M7
     - 2,995
     - 12.5
     - 12.5
     - 13.1
     - 0.158
     - 0.139
     - 0.147
     - 0.158

.. list-table:: Via resistance per cut (ohm)
   :header-rows: 1

   * - cut
     - cuts
     - sign-off
     - platform
     - rc.tcl
   * - V1
     - 143,916
     - 17.6
     - 17.2
     - 17.2
   * - V2
     - 293,826
     - 17.7
     - 17.2
     - 17.2
   * - V3
     - 53,213
     - 17.8
     - 17.2
     - 17.2
   * - V4
     - 11,400
     - 12.1
     - 11.8
     - 11.8
   * - V5
     - 4,262
     - 12.2
     - 11.8
     - 11.8
   * - V6
     - 543
     - 8.6
     - 8.2
     - 8.2

The platform's M2 resistance is 56% above the extraction's and M3's 16%.
M4 to M7 agree within 13%. The platform's capacitance is 5% to 21% high on
M2 to M6 and 7% low on M7.
In ``rc.tcl`` the fitted resistances of M2 to M7 are raised by 4.5%, because
with the plain fit (a scratch session, not kept) the global-route estimate
gave the nets over 50 um 4% less resistance than sign-off. M8 and M9 get 8.4 and 8.9 ohm/um from the kit's
extraction rules. The vias keep sign-off's cut values, which are 2% to 5%
below the fit. ``set_layer_rc`` stores them in the database, where the final
report's extraction takes them from, and with other values that extraction
would no longer equal sign-off's.

The placement estimate has no layers. Its wire values are fitted per um of
its own Steiner tree, after taking off the 13.2 ohm that it puts at every
pin. Over all signal nets that gives 42.7 ohm/um, which is set by the short
M2 and M3 nets. Over the 1,923 signal nets longer than 50 um it gives 33.4
ohm/um and 0.169 fF/um, which ``rc.tcl`` takes, since those nets are the ones
that get buffered. The clock values (50.0 ohm/um, 0.149 fF/um) are per um of
routed clock wire.

Whole design
------------

Ratio of the summed R and C of every routed net to sign-off's:

.. list-table::
   :header-rows: 1

   * - parasitics
     - signal R
     - signal C
     - clock R
     - clock C
   * - placement estimate, platform
     - 0.788
     - 1.039
     - 0.923
     - 1.068
   * - placement estimate, rc.tcl
     - 0.811
     - 1.014
     - 0.923
     - 1.065
   * - global-route estimate, platform
     - 1.231
     - 1.219
     - 1.238
     - 1.320
   * - global-route estimate, rc.tcl
     - 1.073
     - 1.140
     - 1.094
     - 1.216
   * - final report's extraction
     - 1.000
     - 1.000
     - 1.000
     - 1.000

The final report's extraction equals sign-off on this database, because the
routed database already carries the platform's cut resistances, which are
sign-off's. The 0.06 ns against 0.32 ns of flow-08 was not measured again.

Sample nets
-----------

The sample holds the 15 longest signal nets (long, 164 to 223 um), 15 spread
over the 90th to 99th percentile of length (medium, 15 to 102 um), 14 over
the 10th to 90th percentile (short, 0.2 to 6.7 um) and 15 clock nets. Each figure is the estimate minus sign-off at
every sink of the group, as mean, mean absolute and worst error.

.. list-table:: Wire delay error (ps)
   :header-rows: 1

   * - group (sinks)
     - placement, platform
     - placement, rc.tcl
     - global route, platform
     - global route, rc.tcl
   * - long (279)
     - +1.7 / 6.8 / +46.1
     - +2.0 / 6.8 / +47.3
     - +1.8 / 2.9 / +17.0
     - -3.1 / 4.0 / -17.0
   * - medium (129)
     - -0.6 / 3.0 / +8.0
     - -0.5 / 3.0 / +8.2
     - +0.1 / 0.6 / +3.7
     - -1.0 / 1.2 / -3.7
   * - short (17)
     - -0.1 / 0.1 / -0.2
     - -0.1 / 0.1 / -0.2
     - 0.0 / 0.0 / +0.1
     - 0.0 / 0.0 / -0.1
   * - clock (103)
     - +2.3 / 2.8 / +18.8
     - +2.3 / 2.7 / +18.6
     - +0.5 / 0.6 / +2.7
     - +0.2 / 0.3 / -3.2

.. list-table:: Sink slew error (ps)
   :header-rows: 1

   * - group (sinks)
     - placement, platform
     - placement, rc.tcl
     - global route, platform
     - global route, rc.tcl
   * - long (279)
     - +9.1 / 15.9 / +141.0
     - +8.4 / 16.4 / +144.7
     - +9.5 / 10.5 / +53.7
     - -4.5 / 9.1 / -43.8
   * - medium (129)
     - -0.3 / 5.2 / +27.1
     - -1.2 / 5.9 / +25.6
     - +5.7 / 6.2 / +29.3
     - +1.2 / 3.1 / +23.1
   * - short (17)
     - -0.1 / 1.1 / -3.4
     - -0.1 / 1.1 / +3.6
     - +1.9 / 2.3 / +6.8
     - +1.3 / 1.8 / +4.6
   * - clock (103)
     - +5.4 / 5.7 / +49.4
     - +5.4 / 5.7 / +48.9
     - +2.8 / 2.9 / +12.6
     - +1.4 / 1.6 / -9.4

Some of the nets, with the sink of the largest sign-off delay:

.. list-table:: R (ohm) and C (fF)
   :header-rows: 1

   * - net
     - routed (um)
     - R sign-off
     - R global route, platform
     - R global route, rc.tcl
     - C sign-off
     - C global route, platform
     - C global route, rc.tcl
   * - net8889
     - 179.0
     - 4,120
     - 4,692
     - 4,230
     - 34.0
     - 33.3
     - 31.6
   * - net565
     - 183.6
     - 3,776
     - 4,106
     - 3,951
     - 25.8
     - 32.3
     - 29.4
   * - net8204
     - 101.8
     - 2,821
     - 3,033
     - 2,753
     - 17.3
     - 19.3
     - 18.3
   * - net9181
     - 38.7
     - 2,994
     - 3,150
     - 2,672
     - 6.3
     - 7.5
     - 7.1
   * - _13294_
     - 0.5
     - 83
     - 129
     - 109
     - 0.06
     - 0.24
     - 0.23
   * - clock_root_out
     - 182.7
     - 2,694
     - 2,792
     - 2,884
     - 27.2
     - 32.4
     - 29.2
   * - clock_macro_1_out
     - 85.9
     - 2,238
     - 2,795
     - 2,660
     - 11.9
     - 16.7
     - 15.1

.. list-table:: Wire delay / sink slew (ps)
   :header-rows: 1

   * - net
     - sign-off
     - placement, platform
     - global route, platform
     - global route, rc.tcl
   * - net8889
     - 83.4 / 292.4
     - 86.5 / 296.0
     - 78.2 / 279.7
     - 66.4 / 248.6
   * - net565
     - 50.6 / 164.9
     - 96.0 / 304.8
     - 57.5 / 186.8
     - 53.5 / 174.4
   * - net8204
     - 29.6 / 139.6
     - 36.9 / 153.8
     - 31.0 / 148.1
     - 27.2 / 137.2
   * - net9181
     - 10.9 / 170.9
     - 4.7 / 166.9
     - 9.3 / 177.0
     - 8.0 / 173.3
   * - _13294_
     - 0.04 / 38.5
     - 0.01 / 41.8
     - 0.05 / 45.3
     - 0.04 / 42.7
   * - clock_root_out
     - 16.5 / 66.3
     - 35.3 / 115.8
     - 19.2 / 75.9
     - 18.1 / 71.2
   * - clock_macro_1_out
     - 12.0 / 75.1
     - 22.7 / 96.2
     - 13.8 / 87.0
     - 12.9 / 82.5

With ``rc.tcl`` the global-route estimate is closer to sign-off in total R and
C, in mean absolute slew error in every group and in clock delay. The long
and medium nets turn from slightly pessimistic to slightly optimistic in
delay (mean -3.1 ps and -1.0 ps). The net with the highest sign-off slew
(net8889, 292 ps against the 320 ps limit) is estimated at 249 ps, where the
platform's values gave 280 ps. A slew repair on the global-route estimate
with ``rc.tcl`` therefore needs a margin of about 17% to catch such a net.
The placement estimate hardly changes, because its new signal resistance is
close to the platform's.

Worst setup slack in the same sessions (scan_en held low, OCV derates on):
sign-off parasitics +38.9 ps, global-route estimate +36.4 ps with the
platform's values and +56.3 ps with ``rc.tcl``, placement estimate -26.6 ps
and -27.5 ps in the same order. These sessions do not reproduce signoff-04's +46.4 ps, and the difference
was not looked into.

Not measured
------------

* The fast and typical corners, and hold.
* M1, M8 and M9 and the cuts V7 and V8, which carry no routed signal.
* The estimates on the databases where the flow uses them. Both ran on the
  routed database, with its final cells and the global-route guides that it
  holds, so detours that the router added after global routing count against
  the estimate.
* A flow run with ``rc.tcl``. Note that ``cts.tcl`` and ``report_stage.tcl``
  set ``set_wire_rc -clock -layer M5``, which would replace its clock values.
* flow-08's database and its 0.3211 ns pin.
