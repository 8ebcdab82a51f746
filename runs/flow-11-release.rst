flow-11: the three revisions from a clean checkout, for release 1.0
===================================================================

flow-11 built the base block and both late changes from a fresh clone with
an empty build folder and an empty ``HOME``, and ran the sign-off and the
project's own checks of each revision, for release 1.0.

How it ran
----------

The repository was cloned at commit b672150, ``build/`` was linked to an
empty cache folder, and this ran there::

   make -j2 signoff FLOW_CORES=8 ECO1_CORES=6 ECO2_CORES=6 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record

The base flow went from synthesis (02:02) to the fix stage (04:08) in
2 hours 6 minutes, with detailed routing 79 minutes of it (15,055, 1,639,
787, 6 and 0 violations after its five passes).

Three faults of the new make targets showed up in this run, and each was
fixed in a commit that the checkout was then moved to:

* **ECO stamps built too early.** Under ``-j2`` the late changes' layout
  stamps hashed ``build/flow/fix.odb`` at the start of the run, before the
  base existed, and failed, so make left both late changes out and ran the
  base alone. The stamps now wait for the base database (commit 5d30481).
  ``make signoff-eco1`` and ``make signoff-eco2`` then ran in the same
  checkout, which is what ``make -j2 signoff`` runs after the base. The
  complete target has therefore not run in one piece since the fix.
* **Memory.** The first ``make signoff-eco2`` was killed by the kernel for
  want of memory in the router's third pass (05:35), while three sign-off
  runs and a CI rehearsal ran beside it. It was started again from the
  beginning of the layout at 06:02. Once that layout was written (06:58),
  the make was stopped and the rest of ``signoff-eco2``'s recipe was run by
  hand in the same checkout with more jobs, to finish in time: ``make -j3
  views REVISION=eco2``, then ``signoff run signoff/ackee_mdp_eco2.toml -j 10
  --record`` with ``make xcheck``, ``scan-shift`` and ``check-targets`` on
  ``build/eco2/final.odb`` beside it.
* **Liberty order.** The base sign-off (signoff-08) failed ``rebuilt`` alone:
  the rebuilt slow and fast models had ``scan_en``'s timing groups to
  ``core_clk`` and ``fabric_clk`` in the other order from the committed ones,
  with the same values. ``write_timing_model`` does not keep that order from
  one session to the next. ``scripts/liberty_order.py`` now sorts the timing
  groups of every pin (commit 16c9fbb), and the views of all three revisions
  were built again and committed (e16e14d).
* The checkout was moved to 8ed09c4 during the base's detailed routing, to
  carry ECO 1's committed views, which ``rebuilt`` compares with.

None of these commits changes an input of the base flow's stages, of the
late changes' layouts or of the sign-off configurations.

Results
-------

The base database is bit for bit flow-10's: ``route.odb``, ``final.odb`` and
``fix.odb`` have the same SHA-1 in both builds (the GDS files differ in their
time stamps). The fix stage again found no pin over its limits (least slew
slack 0.2% of the limit) and took the final database over unchanged. ECO 1's
``final.odb`` and netlist also equal those of eco1-02, built in flow-10's
checkout: the layout script and the router repeat exactly at 6 threads.
ECO 2's ``final.odb`` likewise equals that of eco2-02.

.. list-table:: Sign-off and own checks of flow-11 (SS, TT, FF in ps)
   :header-rows: 1

   * - Figure
     - Base (signoff-09)
     - ECO 1 (signoff-10)
     - ECO 2 (signoff-11)
   * - Verdict
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 30 checks
   * - Setup, func
     - +2.4, +139.7, +207.1
     - +8.8, +146.1, +216.1
     - +2.0, +139.6, +207.1
   * - Setup, shift, SS
     - +766.6
     - +766.7
     - +766.6
   * - Hold, func and shift
     - +26.1, +14.4, +5.0
     - +22.5, +10.0, +3.5
     - +26.1, +14.4, +5.0
   * - Cells added, moved (eco_cells of 300)
     -
     - 294, 0 (294)
     - 39, 0 (39)
   * - Placed cells, cell area
     - 47,957, 7,038.7 um2
     - 48,251, 7,078.8 um2
     - 47,996, 7,045.1 um2
   * - Drop, power
     - 0.94%, 137.0 mW
     - 0.94%, 136.9 mW
     - 0.94%, 137.0 mW
   * - xcheck, scan-shift, check-targets
     - 86/86, 16/16, 6/6 (48.4%)
     - 86/86, 16/16, 6/6 (48.5%)
     - 86/86, 16/16, 6/6 (48.4%)

Each sign-off ran with ``--record`` and renewed its revision's rows of
``runs/signoff.csv``. Each revision's views were built again from its own
database before its sign-off, and ``rebuilt`` compared them with the
committed ones (6 of 6 files each). ``make check-views`` then passed 30 of
30 lines on the views of each revision.

Release runs
------------

``signoff run signoff/CONFIG.toml --release`` applies the release bars, under
which nothing may be open, extra benches do not count for coverage and
mutants, and the recorded figures are compared.

.. list-table:: Release runs
   :header-rows: 1

   * - Run
     - Revision and database
     - Commit
     - Verdict
   * - release-01
     - base, flow-10 (the same database as flow-11's)
     - b672150
     - SIGNOFF PASS, 30 checks
   * - release-01
     - ECO 1, eco1-02 on flow-10
     - 8ed09c4
     - 30 passed; ``record`` failed, because the revision had no recorded row yet
   * - release-01
     - ECO 2, eco2-02 on flow-10
     - 8ed09c4
     - SIGNOFF PASS, 31 checks
   * - release-02
     - base, flow-11
     - e16e14d
     - SIGNOFF PASS, 30 checks
   * - release-02
     - ECO 1, flow-11
     - e16e14d
     - SIGNOFF PASS, 31 checks
   * - release-02
     - ECO 2, eco2-02 on flow-10 (the same database as flow-11's)
     - e16e14d
     - SIGNOFF PASS, 31 checks

release-02 ran after the views were built again with the timing groups in a
fixed order, with each revision's recorded rows in ``runs/signoff.csv``.
ECO 2's release run was made in flow-10's checkout while flow-11's ECO 2
layout, killed once for memory, was being made again; the two databases have
the same SHA-1.

The verdict lines of the three sign-offs and of release-02::

   signoff-09   SIGNOFF PASS ackee_mdp: 29 passed; not applicable: frozen, antenna, levels, faults, record
   signoff-10   SIGNOFF PASS ackee_mdp_eco1: 30 passed; not applicable: antenna, levels, faults, record
   signoff-11   SIGNOFF PASS ackee_mdp_eco2: 30 passed; not applicable: antenna, levels, faults, record
   release-02   SIGNOFF PASS ackee_mdp: 30 passed; not applicable: frozen, antenna, levels, faults
   release-02   SIGNOFF PASS ackee_mdp_eco1: 31 passed; not applicable: antenna, levels, faults
   release-02   SIGNOFF PASS ackee_mdp_eco2: 31 passed; not applicable: antenna, levels, faults

Each release run noted that the DRC deck ran on 56 of the die's 280 windows
and that 29,953 to 30,043 markers lie in 18 rules that stock blocks break too,
which sign-off does not judge; and that paths through the register-file
macro are estimates from its typical-only view.

