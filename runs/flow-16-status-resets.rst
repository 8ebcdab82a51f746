flow-16: status reads after resets, new layout of every revision
================================================================

flow-16 lays out the base again after the status path was taken off the
fabric reset (commit 9e1de4d), with the flow checks of commit 6256c93 (the
clock tree step's own offset list, the base route's router report, the
floorplan band) and ECO 2's layout of commit 4678507. It ran stage by stage in
the main checkout on 2026-12-23 from 15:29 UTC, with ``build/`` a link to a
cache folder that the machine's restart had emptied, so every stage ran from
synthesis. The base used 8 threads.

RTL and constraints
-------------------

The fabric side of the status handshake (the request, the acknowledge
synchronizer and the copy ``status_q``) was on ``fabric_rst_n``, so a fabric
reset stopped the snapshots and the first reads after it returned the one
from before the reset, and after power-up the first reads returned the
flops' power-up contents. It is now reset by the core reset, registered
beside the snapshot (``u_ingress.status_rst_n_q``), brought in through a
two-flop ``fabric_clk`` synchronizer (``u_core_reset_sync``) and stretched to
two fabric edges. While it is asserted the copy is zero. ECO 2's
``u_stall_sync`` is reset by neither reset.

A first version took ``core_rst_n`` straight from the port into the
synchronizer. Its first stage was placed at x = 122 um, beside the status
logic, on the reset trunk's slot 1 branch, and the crossing's one-period
bound (``set_max_delay 1066.7 -ignore_clock_latency``, the lock's longest)
was missed by 177 ps at CTS, where ``repair_timing`` then stopped on the
trunk's dont-touch net::

  0* | ... | -177.070 | ... | u_core_reset_sync.meta_q$_DFF_P_/D
  [ERROR ODB-0373] Attempt to connect iterm to dont_touch net rst_trunk_slot1_out

The register in the core domain ends the reset's trunk path in its own
domain, and the crossing starts at a register beside the snapshot. The run
was started again from synthesis.

Testbench (commit 0da5e6a): on the design before the mend, fabric resets of
10 and 6 cycles fail (``CORE_STATUS 0 read 00000303, which the core domain
did not hold 1 to 14 fabric cycles before``), one of 2 cycles passes (its
stale reads are 8.6 to 11.9 periods old, inside the bound), the power-up runs
fail on garbage (``0002ce20`` and others) and ECO 2's STALL reads 0 after
each fabric reset. On the mended design all runs pass, lines and branches
100%, mutants 30 of 30 and 20 of 20 (base, ECO 1 and ECO 2).

How it ran
----------

.. list-table:: flow-16 steps (main checkout, 8 threads)
   :header-rows: 1

   * - Step
     - Result
   * - Synthesis to placement (15:29 to 15:36)
     - 42,330 cells synthesized; utilization 46.1% on the placed database (CI's check, now 46% within 3 points, and check-targets agree)
   * - Clock tree (to 15:39)
     - 433 input-port registers chosen to be clocked early, 327 kept on the taps for their onward hold; 420 of the 433 are on the root clock net and were moved to port buffers, and the other 13, behind clock gates, were not (the log's "433 clocked early" counts them). The 420 names are the committed offset list
   * - Route (to 16:17)
     - 15,071, 1,520, 764, 4, 2, 2, 0 violations, 31 min 27 s; ``route_drc: no violations`` on the router's report
   * - Fix, first round, first try (16:20 to 17:38)
     - Worst hold +3.3 ps at FF on sign-off's extraction; 386 hold buffers, 1,359 nets routed again. Attempt 1 stopped with DRT-1231 on ``u_slice_0.u_arbiter.write_data[46]`` SE; attempts 2 to 4 ended with the same 70 violations (12 shorts, 14 metal spacing, 27 end-of-line, 16 recheck, 1 cut spacing), the last two after routing about 6,000 nets within 3 um of a marker again. ``eco_route`` stopped the stage
   * - Fix, first round, with a free site beside each new cell (commit 4606cf8; to 18:08)
     - The same 386 buffers; 4,054, 176, 32, 0 violations in 17 minutes. Sign-off's extraction of the result: worst hold +10.4 ps at FF
   * - Fix, second round (to 19:05)
     - 34 hold buffers for the endpoints under 12 ps, 142 nets routed again. Attempt 1 stopped with DRT-1231 on ``u_slice_1.u_arbiter.write_row[3]`` SE; attempts 2 to 4 ended with the same 4 violations (``net10297`` against VSS on M3 at x 126.7 um near the top edge, three spacing markers, and a short of ``_24208_`` and ``net10189`` on M2 at 131.1, 65.8 um). ``make fix`` stopped: no ``fix.odb``
   * - Sign-off of the first round's database (``-D stage=fix1``, not a released database)
     - SIGNOFF FAIL, 21 checks passed; failed: equiv, rtl, gatesim, power, ir (the workload fails on the netlist), clocks, rebuilt (no views built), goals and record (no power figure)

Sign-off figures of ``fix1.odb``: setup +65.5 ps at SS (func), +190.5 at TT,
+255.4 at FF; hold +30.2 / +20.4 / +10.4 ps at SS / TT / FF in both modes;
cell area 6,804.1 um2; 46,257 placed cells; port-register spread 33.2 ps;
clock-pin slew at TT 62.1 ps against 60 ps on 5 pins of the
``u_slice_3.u_staging.g_entry[0]`` gated branch. Routing, DRC (sampled),
LVS, crossings (with the new synchronizer), electrical, SDC and exceptions
passed.

Equivalence: the clock tree stage broke the netlist
---------------------------------------------------

Sign-off's equivalence check and its gate-level simulation failed on
``fix1.odb``::

  fail outputs: 1 of 578 outputs differ from the synthesised netlist: ahb_hrdata[4]
  fail registers: 6 of 9724 registers' next states differ from the synthesised netlist:
    u_ahb.status_q[51], u_slice_1.u_read_0.not_ready_p3, u_slice_1.u_read_0.zero_p3,
    u_slice_6.u_full_empty.full_q[54], u_slice_7.u_read_0.through_data_p3[29] and 1 more
  fail final/test=reads: ... BENCH FAIL core1_rd0_not_ready 1, expected 0

The same check passes on ``place.odb`` and fails on the clock tree stage's
database before its timing repair (``4_1_pre_repair.odb``), so the scan
reorder that runs there changed the function. On ``place.odb`` the buffer
``wire10638`` takes ``u_slice_1.u_read_0.full_p2``'s QN and drives both the
``not_ready_p3`` logic and the way to ``scan_out``; after the reorder its input
was on ``u_slice_1.u_arbiter.write_row[4]``'s QN. The restitch joined the
chain's exit pin, the first load on the last flop's QN net on the way to the
port, to the new last flop, and here that pin was a buffer that also drives
logic. flow-15's chains did not meet this case, and its equivalence passed.

``scan_order.tcl`` now keeps every chain's last flop last, so the exit pin
never moves, and checks that every pin other than the chains' SI pins and
the link buffers' pins keeps its net through the restitch. Run on flow-16's
clock tree database, the check passes with the last flops kept, and fails
with that rule left out (``[ERROR FLW-0929] scan order moved 2 pins that are
not scan inputs``, on the two chains whose exits the first reorder had
moved). No layout has been made with the corrected script.

Not run
-------

- The base's second fix round did not finish, so there is no base
  ``fix.odb``, no layout of ECO 1 or ECO 2 on it, no views of the new RTL and
  no sign-off of any revision of it. The delivered SDC with the corrected
  crossing comments is built by ``make views`` from such a database and was
  not rebuilt.
- A new layout must start again at the clock tree stage, since
  ``scan_order.tcl`` is one of its inputs.
- CI: ``.ci/run`` on a clean clone of commit 1f5ae62 with an empty HOME and
  only PATH, FLOW_HOME, PDK_ROOT and PYTHON_EXE set ended with exit 0 (the
  new bad-input cases failed the checks as expected: the offset list with a
  register left out, the router reports, the spare-buffer placement at 51.5%).
