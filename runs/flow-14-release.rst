flow-14: release 1.1 in one piece from a fresh clone
=====================================================

flow-14 is the release 1.1 run: ``make -j2 signoff SIGNOFF_FLAGS=--record``
in a fresh clone of commit 06b41d8 with no build folder, in an environment
that held only ``PATH``, ``FLOW_HOME``, ``PDK_ROOT``, ``PYTHON_EXE`` and an
empty ``HOME``, on the 15-core machine with nothing else large beside it
(a CI rehearsal ran in its first 11 minutes). Then ``signoff run --release``
on each revision's databases from that run.

How it ran
----------

The command exited 0 after 2 hours 6 minutes 37 seconds (22:01 to 00:08):

.. list-table:: flow-14 timeline
   :header-rows: 1

   * - Step
     - Finished after
   * - Base to the final database (first detailed route 28 minutes, 8 threads)
     - 43 min
   * - Base fix stage (sign-off extraction, hold repair, router pass of 15 minutes)
     - 1 h 05 min
   * - ECO 1 layout (router 17 minutes on 6 threads), beside the base's sign-off
     - 1 h 29 min
   * - ECO 2 layout (router 18 minutes on 6 threads), beside ECO 1's sign-off
     - 1 h 50 min
   * - ECO 2's views, sign-off and own checks
     - 2 h 07 min

Two earlier starts, at commits 031d3f3 and bbebc0c, stalled in their first
minute and were stopped: the two late changes' syntheses, run side by side
by ``-j2``, each waited for ever on Yosys's ABC step. With ``TERM`` unset, as
in that clean environment, the ABC step hung whenever its temporary folder
lay as deep as ``build/eco1/synth/tmp`` in a clone under ``/var/cache``; with
``TERM=xterm``, or with a folder under ``/tmp``, it finished in 13 s. The
job-server change of bbebc0c did not cure it and was taken back. Since
06b41d8 the late changes run Yosys through ``scripts/yosys_short_tmp.sh``,
which gives it a short folder under ``/tmp``.

Every database is byte for byte the one that the main checkout built stage by
stage: the base's ``fix.odb`` equals flow-13's, ECO 1's ``final.odb`` equals
flow-13's, and ECO 2's equals eco2-03's (SHA-256 compared). The GDS files
differ only where they hold the time of writing. The router passes repeated
too: the base's first route went 14,845, 1,479, 636, 3, 2, 2, 0 violations as
in flow-13, the fix stage's route 10,001, 507, 260, 10, 0, ECO 1's 2,325, 87,
35, 0 and ECO 2's 710, 16, 6, 1, 1, 0.

Sign-off
--------

With ``--record``: the base SIGNOFF PASS (28 checks), ECO 1 SIGNOFF PASS (29)
and ECO 2 SIGNOFF PASS (29). In the clone's folder there were no locked files
beside the project, so its lock check had nothing to compare and was N/A
there. ``runs/signoff.csv`` is the file that this run wrote; against flow-13
only ECO 2's rows changed (cell area, cells added, hold, setup, wire length).
The own checks passed on each database: reset X-check 86 of 86, scan shift
16 of 16 chains, target check 6 of 6. Each revision's built views equalled
the committed ones (sign-off's comparison passed).

release-04: ``signoff run signoff/NAME.toml --release -j 5`` on each revision,
the three side by side (17 minutes), on the same databases after the clone
was moved into the workspace beside the locked files, so that the lock was
compared. The verdict lines::

   PASS  lock         3 of 3 items passed, 0 s
   SIGNOFF PASS ackee_mdp: 30 passed; not applicable: frozen, antenna, levels, faults
   PASS  lock         2 of 2 items passed, 0 s
   SIGNOFF PASS ackee_mdp_eco1: 31 passed; not applicable: antenna, levels, faults
   PASS  lock         2 of 2 items passed, 0 s
   SIGNOFF PASS ackee_mdp_eco2: 31 passed; not applicable: antenna, levels, faults

Their record checks compared each figure with ``runs/signoff.csv`` and passed.

Results
-------

.. list-table:: Release 1.0 (flow-11) against release 1.1 (flow-14), ps unless stated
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
     - +73.6 / +210.2 / +279.3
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
     - +32.1 / +19.1 / +10.9
   * - Worst ``core_rst_n`` path, func SS
     - +2.4
     - +74.5
     - ...
     - +65.4
     - +2.0
     - +73.6
   * - Hold buffers (base: tree, global route, fix stage; changes: added)
     - 3,438 + 0 + 0
     - 3,648 + 142 + 1,340
     - ...
     - 31
     - ...
     - 33
   * - Placed cells
     - 47,957
     - 49,462
     - 48,251
     - 49,762
     - 47,996
     - 49,534
   * - Cell area (um2)
     - 7,039
     - 7,149
     - 7,079
     - 7,190
     - 7,045
     - 7,158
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
   * - Cells added by the change (cap 300)
     -
     -
     - 294
     - 300
     - 39
     - 72
   * - Router violations at the end
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0

The ellipses are figures that the 1.0 records do not give.

In the functional mode the worst setup path at every corner of all three
revisions is still a ``core_rst_n`` path, at SS to
``u_slice_2.u_read_1.rd_data[31]`` D (base +74.5 ps, ECO 1 +65.4, ECO 2
+73.6), now 54 ps or more over the goal. The flow-13 record named
``u_ingress.status_hold[55]`` to ``u_ahb.status_q[55]`` as the base's worst
path at SS: that is the shift mode's worst (+794.1 ps), read from the wrong
line. At FF, hold is least on a scan link in the base
(``u_slice_2.u_staging.g_entry[0].words_q[55]`` QN to ``words_q[244]`` SI,
+11.2 ps) and on the input ``core0_wb_data[21]`` to
``u_slice_0.u_arbiter.write_data[53]`` D in both changes (+10.7 and +10.9 ps).
