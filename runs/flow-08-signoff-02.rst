flow-08 and signoff-02: the grid fixes signed off
===================================================

flow-08 ran the whole flow again from synthesis on commit 919ddac, with the
via stacks of the grid held to six cuts a side at a 78 nm pitch and a buffer
on every scan output. signoff-02 is the whole sign-off on its final database
(``signoff run signoff/ackee_mdp.toml --record``, with the database of the
final stage).

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - area (um2)
     - slow setup WNS (ps)
     - fast hold WNS (ps)
     - overflow
   * - detailed placement
     - 42,720
     - 6,481
     - +38.6
     - -10.9
     - 0 (18.4%)
   * - clock tree
     - 49,144
     - 7,189
     - +14.6
     - +7.6
     - 0 (19.8%)
   * - final, signoff-02
     - 49,421
     - 7,210
     - +21.7
     - +0.9
     - router: 0

Stage figures are the flow's, with placement parasitics. The tightest setup
path is still the ``core_rst_n`` fan-out. Detailed routing took 85 minutes
(15,257, 1,396, 610, 14, 3 and 0 violations).

signoff-02 passed 25 checks. The deck found nothing, so the M6 width and V6
spacing markers of signoff-01 are gone, and every port has its buffer. Timing
closes in both modes at every corner:

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS / TT / FF (ps)
     - hold SS / TT / FF (ps)
   * - func
     - +21.7 / +145.6 / +207.3
     - +17.2 / +9.9 / +0.9
   * - shift
     - +741.2 / +834.2 / +886.0
     - +17.2 / +9.9 / +0.9

Two checks failed::

   fail slew/func/SS: 1 pins over; worst place8642/A 0.3211 ns (at most 0.32)
   fail drop/VDD: 2.3217 % (at most 2), 16.3 mV at u_slice_2.u_bank_0.u_macro (197.876, 36.648)
   fail drop/VSS: 2.3104 % (at most 2), 16.2 mV at u_slice_6.u_bank_0.u_macro (238.484, 36.576)

The slew miss is the net ``stage_words[40]``, which a NOR2x1 at the west end
drives past the staging registers of cores 0 and 4 to a buffer 99 um east. The flow's own
extraction gives that pin 0.06 ns. The sign-off extraction gives the vias
their resistance, which makes long nets slower, so the repair has to see its
parasitics. A stage after the final one (``make fix``) now reads
them, repairs slew and capacitance with a 5% margin, places only the new
cells and routes their nets again.

The drop is no longer in the cells. Every cell is within 7.9 mV (1.1%), and
only the macros are over 14 mV. The workload draws 7.2 mW per macro from the
macro's timing view, where the grid was sized for 3 mW. The current of a macro
runs along the M8 strap to the macro's four M5 straps, which are 0.12 um wide
and carry it up to 10 um to the middle of the macro. The flow's drop analysis,
run on this database with the sign-off layer resistances and the grid built
again in each variant, gave the worst macro:

.. list-table::
   :header-rows: 1

   * - grid
     - worst macro drop (mV)
     - worst drop (%)
   * - flow-08
     - 7.5
     - 1.22
   * - macro M5 straps 0.408 um
     - 4.0
     - 1.22
   * - and M9 at 10.8 um
     - 2.4
     - 1.13

Its absolute figures are below sign-off's, because it uses default activity.
Both changes went into the grid (commit fd50337) for flow-09.

The fix stage on this database (``make fix``, commit 383c3ba) found the same
pin at 0.3211 ns with the sign-off parasitics and repaired it::

   [INFO RSZ-0034] Found 3 slew violations.
   [INFO RSZ-0038] Inserted 5 buffers in 3 nets.
   fix: 8 nets routed again

Detailed routing of those eight nets did not finish. The router's first pass
over the die left 179 violations (98 of them M2 spacing, 39 shorts on M2 to
M6), the second 114, and the third stopped with::

   [ERROR DRT-1231] Pin u_slice_1.u_read_1.through_data_p3\[5\]$_DFF_P_/SI does not have access point

on a register that the repair did not touch. The stage therefore has not yet
produced a database, and its routing step is open. It now skips routing when
no net changed, so it passes a clean database through unchanged.
