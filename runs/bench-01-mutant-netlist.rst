bench-01: bench passes on the RTL but not on the mutant flow's netlist
=====================================================================

The first full bench run on the RTL passed all ten runs
(``signoff run --only bench``, commit 24a488b)::

   PASS  bench        14 of 14 items passed, 40 s
   figures: bench_read_latency_cycles=4 bench_message_latency_cycles=5 bench_messages_per_kcycle=977

The first mutant run then stopped before drawing any mutant, because the
unmutated design, as the mutant flow reads it through Yosys, failed nine of
the ten runs::

   ERROR mutants      0 of 1 items passed, 61 s
           error run: with no mutant on, run test=messages of ackee_mdp_tb does not pass on
           the RTL as Yosys reads it: BENCH FAIL core0_rd0_not_ready 0, expected 1 (test messages, cycle 303, 324.532 ns)

Diagnosis
---------

The RTL was read with the same Yosys commands (``read_slang``, ``proc``,
``flatten``), written back as Verilog, and the bench was built on it. The failure
was the same. Replacing one module at a time with its Yosys version showed
that only ``mdp_full_empty`` failed. A side-by-side simulation of that module
against its RTL, with 20,000 random cycles, found that the full bits never
cleared, so every argument register read as full after a wait. The clear was
written as ``full_clear[8*wait_thread_p1 +: 8] = 8'hff``, a part-select with a
signal as its base, which the written netlist turns into a shift whose result
is wrong in simulation. The synthesized netlist was not affected: gate-level
simulation of ``build/flow/synth.v`` passed every run from every start.

Fix
---

Every part-select with a signal as its base was rewritten as a loop over
constant part-selects (the full-bit clear and pair set, the AHB status select
and the write arbiter's pair select). The RTL's behaviour is unchanged.

.. list-table::
   :header-rows: 1

   * - Run
     - bench (RTL)
     - bench (mutant flow's netlist)
     - mutants caught
   * - before (24a488b)
     - 10 of 10
     - 1 of 10
     - not drawn
   * - after (e7568f8)
     - 10 of 10
     - 10 of 10
     - 48 of 50

Two mutants survive, within the bars (26 of 30 and 14 of 20). Both are listed
as open in the README until the bench catches them:

* the AHB slave's status copy condition inverted (``request_q && status_ack``),
  which copies the snapshot continuously and so still settles to the right
  value;
* wait bit 5 of core 6 stuck at 0 in the picker's round-robin search.

Coverage over the ten runs was 100% of lines (220 of 220) and of branches
(85 of 85).
