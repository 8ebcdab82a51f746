eco-route-whole-case: the whole-die branch of eco_route on the base
===================================================================

``make -j2 eco-route-whole-case``, added with this record
(``flow/scripts/eco_route.tcl`` unchanged since commit 230873c), on flow-17's routed and
hold-fixed base ``build/flow/fix.odb``, 6 threads a case, run on 2026-12-24
from 06:15 UTC in the main checkout. The script,
``tests/cases/route/eco_route_whole.tcl``, loads the database, removes the
fillers, starts an incremental global route as the fix stage does, and calls
``eco_route`` with no nets of its own. The router's reports of attempts 1 and
2 are made up from files in ``tests/cases/route``; attempt 3 is the real
router. The database has 48,169 signal nets with two or more pins, all
routed, and 70 nets with a non-default rule.

.. list-table:: The two cases
   :header-rows: 1

   * - Case
     - Made-up reports
     - What eco_route did
     - Checks
     - Result
   * - same
     - 3 violations, then 3 (``violations.rpt`` twice)
     - attempt 1: the named nets and 87 neighbouring nets lost their wires;
       attempt 2: no fewer than before, so 48,081 signal nets lost their
       wires; attempt 3: the whole die routed from the guides in 48 minutes
       (violations by pass 15,548, 1,689, 849, 11, 0; peak 19.0 GB)
     - 5 passed: attempt 3 returned, 0 signal nets wired going into it,
       48,169 of 48,169 wired after it, empty router report, the 70 rules
       back
     - passed, as expected, with the other case beside it for its first 20 minutes or so
   * - fewer (the bad input)
     - 3 violations, then 2 (``fewer.rpt``)
     - attempt 2 routed the named nets and 56 neighbours within 3 um again,
       with no whole-die route; attempt 3 routed them clean in 20 minutes
     - 4 passed, 1 failed: 48,025 signal nets still wired going into
       attempt 3
     - failed, as expected

The case judges the router's own report and the wiring; it does not time
the rerouted die or run sign-off on it, and the database it writes (only
with ``ACKEE_CASE_WRITE`` set) was not kept. The flow's stages still have not
met an attempt without progress of their own.
