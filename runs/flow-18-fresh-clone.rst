flow-18: release 1.3 rebuilt in one piece from a fresh clone
============================================================

flow-18 is ``make -j2 signoff`` on a fresh clone of commit 25b88bc, whose
design, flow and late-change files are those of flow-17 (commit 904fa8f; the
commits between change documents, records and a bench comment). The clone
lay in a cache folder with an empty ``build/`` of its own and no sibling
folders, and the command ran under ``env -i`` with only ``PATH``,
``FLOW_HOME``, ``PDK_ROOT``, ``PYTHON_EXE`` and an empty ``HOME``. It ran on
2026-12-24 from 03:06 UTC at the default thread counts (8 for the base, 6 for
each late change), beside two measuring runs and a CI rehearsal in the first
hour, and ended with exit 0 after 181 minutes 49 seconds.

Stages
------

.. list-table:: flow-18 stages (file times of the databases)
   :header-rows: 1

   * - Stage
     - Ended
     - Note
   * - Synthesis to ``place.odb``
     - 03:15
     -
   * - Clock tree (``cts.odb``)
     - 03:19
     -
   * - Route (``route.odb``)
     - 04:06
     - detailed route 39 minutes; violations by pass 15,478, 1,722, 791, 5, 6, 1, 0, as in flow-17
   * - Fix rounds (``fix1.odb``, ``fix.odb``)
     - 04:32, 04:52
     -
   * - ECO 1 (``placed``, ``routed``, ``final.odb``)
     - 04:55, 05:21, 05:26
     - beside the base's sign-off
   * - ECO 2 (``placed``, ``routed``, ``final.odb``)
     - 05:18, 05:42, 05:48
     - beside ECO 1's sign-off
   * - Sign-off of ECO 2 and its own checks
     - 06:08
     -

Result
------

.. list-table:: flow-18 against flow-17
   :header-rows: 1

   * - Revision
     - Verdict
     - Own checks (X-check, scan, targets), offsets
     - Against flow-17
   * - base
     - SIGNOFF PASS, 29 passed; not applicable: lock, frozen, antenna, levels, faults
     - 86/86, 16/16, 6/6; 420 registers
     - every figure of ``report.json`` equal but the simulation time (96 of 97); GDS geometry equal (klayout ``LayoutDiff``)
   * - ECO 1
     - SIGNOFF PASS, 30 passed; not applicable: lock, antenna, levels, faults
     - 86/86, 16/16, 6/6; 420
     - 102 of 103 figures equal (not the simulation time); GDS geometry equal
   * - ECO 2
     - SIGNOFF PASS, 30 passed; not applicable: lock, antenna, levels, faults
     - 86/86, 16/16, 6/6; 420
     - 102 of 103 figures equal (not the simulation time); GDS geometry equal

Sign-off's ``rebuilt`` check passed in each revision: the committed views
equal those that flow-18 built from its own databases. The GDS files differ byte for byte from flow-17's and the
synthesized netlists differ in their source-path attributes only; the
layouts' geometry is the same.

Not run or not judged
---------------------

- ``lock`` was not applicable: the clone had no locked limits beside it to
  compare with. The main checkout's sign-offs of flow-17 judged it.
- ``signoff run --release`` was not run on flow-18's databases; flow-17's
  passed in the main checkout on the same layouts.
- Nothing was recorded (no ``--record``): ``runs/signoff.csv`` stays flow-17's.

CI rehearsal
------------

``.ci/run`` on a clean clone of commit 5b0e01c with an empty ``HOME`` and
the same four variables, run beside flow-18's route, ended with exit 0 in
15 minutes 29 seconds.

A second rehearsal, on a clean clone of commit 9b4e124 (the route case
added, README status), ended with exit 0 in 10 minutes 5 seconds on a quiet
machine; the bad-input cases failed their checks as expected.
