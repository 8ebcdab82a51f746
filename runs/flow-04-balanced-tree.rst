flow-04: balanced clock tree and hold repair
============================================

The full flow was run from synthesis to the clock tree with the gate buffers,
the tap padding, the chains ordered by clock net and a hold margin of 10 ps.
The RTL had 42,111 cells after synthesis.

The padding step, tuned to 22 ps a delay buffer, needed two passes::

   clock: tap and gate means spread over 24.3 ps
   clock: 1 delay buffers ahead of clock_tap_0_out
   ...
   clock: tap and gate means spread over 11.5 ps

The registers sit between 487.8 and 499.3 ps at the slow corner, and the macro
clock gates 22 to 44 ps ahead of them.

Ordering the chains by clock net cut the hold repair by three quarters::

   [INFO RSZ-0046] Found 1869 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 3403 hold buffers.

.. list-table::
   :header-rows: 1

   * - run
     - hold endpoints
     - hold buffers
     - result
   * - flow-03, serpentine chains
     - 7,018
     - more than 7,300
     - stopped by hand
   * - flow-04, chains by clock net
     - 1,869
     - 3,403
     - repaired

After repair, in the flow's own view (scan_en free) the slow-corner setup WNS
is 28.7 ps and the fast-corner hold WNS 9.95 ps. In sign-off's functional
view (scan_en held low), with placement parasitics and the clock wires
estimated on M5 as in the flow, the same database reads:

.. list-table::
   :header-rows: 1

   * - corner
     - setup WNS (ps)
     - hold WNS (ps)
   * - slow
     - 27.4
     - 25.8
   * - fast
     - 227.7
     - 9.9

48,952 cells, 7,185 um2: 45,213 LVT, 3,559 RVT and 180 SLVT (0.4%). Global
routing of this database had no overflow (19.9% of the resources). A first
report had read -13.1 ps of fast hold on input ports; it estimated the clock
wires with the platform's 51 ohm/um in place of M5's 19, and now uses the
flow's setting.

Not checked: extracted parasitics, the port-register window at the fast
corner, routing.
