flow-05: the CI checks and the floorplan check, seen failing
============================================================

The checks that flow-ci and check-floorplan run were each seen to fail before
they passed.

check_design.tcl (flow-check, on the globally placed database):

* On the first full placement it failed the macros and the supplies::

     FAIL macros: 1680 macro pin shapes off their layer's tracks
     FAIL supply_pins: 7286 supply pins unconnected: place7614/VDD ...

  Both were real faults of the flow, mended as told in flow-01.
* The power-grid check then failed on every standard cell (PSM-0069, 10,000
  unconnected instances listed), because a globally placed cell is not on its
  rail yet. Before legalization the grid is now checked with
  check_power_grid -floorplanning, which still covers the macros, and every
  supply pin is checked for a net.
* In shift mode it failed on 6,144 unconstrained endpoints, the staging flops
  behind clock gates whose SE is held at 1. OpenSTA passes no rising edge
  through such a gate; sign-off times these registers (its early run passed
  'constrained' in both modes). The check now holds the flops' SE pins at 1 in
  place of the port, so the gates pass the clock.

After these changes flow-check passes on the full design: check_setup is clean
in both modes, the 16 macros are inside the core, fixed, on the manufacturing
grid and on track, every supply pin has a net and both supply nets pass
check_power_grid. No STA-0xxx "not found" warning is in any stage log.

check_floorplan.tcl (check-floorplan, on the placed database) passes 14 of
14. It failed on both spoiled databases made by tests/cases/floorplan::

   east_pin: FAIL pins_east: on the east edge: {30012 {msg_words[7]}}
   east_pin: FAIL pins_west: 399 pins, 400 expected; first difference at 151:
             msg_words[8] where msg_words[7] is written
   east_pin: 12 passed, 2 failed
   rotated_macro: FAIL macro_orientation: u_slice_1.u_bank_1.u_macro R0 at 126.624 (plan MX ...)
   rotated_macro: FAIL macro_halo: rows within 1.0 um of u_slice_1.u_bank_1.u_macro
   rotated_macro: 12 passed, 2 failed

Its chain count first failed on a correct database, because repair_design had
put buffers on long scan nets and the trace stopped at them
(16 chains of 712 748 748 746 645 645 0 0 ... broken: 3 4 5 ...). The trace
now follows buffers.

Not covered by these checks: routing, extracted timing, the chains' shift
behaviour (a simulation of its own).
