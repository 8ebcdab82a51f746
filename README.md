# Ackee-MDP

Ackee-MDP is the register-file message delivery port of an RPC core cluster. It holds the register files of eight eight-thread RV32 cores and writes the arguments of incoming RPC messages from the NIC's 272-bit credit-based link straight into the a0-a7 registers of a waiting thread. It is one flat ASAP7 block with 16 two-port 128 x 64 register-file macros, about 50,000 cells, a 937.5 MHz core clock and a 400 MHz AHB-Lite slave. It ships in three revisions on one footprint: the base block, and two late changes laid out by script on its routed database, ECO 1 (writeback hold) and ECO 2 (stall status).

![Routed block](runs/routed.png)

## Release 1.1

**Signed off: all three revisions, tag `v1.1`.** Release 1.1 adds two goals to the locked limits: at least 20 ps of setup slack and 10 ps of hold slack in every mode and corner, so that the cluster can time the block flat. It builds all three revisions with a designed core reset distribution, a setup margin in every repair, a hold repair on the routed database, and late changes that judge hold on sign-off's extraction. flow-14 is the release run: one `make -j2 signoff SIGNOFF_FLAGS=--record` from a fresh clone of commit 06b41d8 with no build folder and an empty HOME, which exited 0 after 2 hours 7 minutes with SIGNOFF PASS on the base, ECO 1 and ECO 2 and the project's own checks passing on each. `signoff run --release` then passed on each revision's databases from that run (release-04). Commit 06b41d8 and the tag `v1.1` hold the same design, flow, late-change and view files; the later commits add only records and documents.

Release 1.0 is commit 7d7d40d, tagged `v1.0`, and stays buildable from it.

**RTL freeze** is declared at commit a8dd7a9. The runs since then changed the power grid, the scan stitching, the flow's parasitics, reset distribution, margins and last stage, and added the late changes as patches and layout scripts.

## Targets and results

Every 1.1 figure comes from flow-14 (`runs/flow-14-release.rst`), the one-piece `make -j2 signoff SIGNOFF_FLAGS=--record` at commit 06b41d8, whose sign-off figures are in `runs/signoff.csv`; the release runs are release-04. Its databases are byte for byte those that the main checkout built stage by stage in flow-13 (base, ECO 1) and eco2-03 (ECO 2). The 1.0 figures are flow-11's.

| Target | Limit | Base 1.1 (1.0) | ECO 1 1.1 (1.0) | ECO 2 1.1 (1.0) |
|---|---|---|---|---|
| Sustained message rate | at least 834 per 1,000 cycles | 977 | 1000 | 977 |
| Operand read latency | at most 4 cycles | 4 | 4 | 4 |
| All eight words readable after a beat | within 9 cycles | 5 | 5 | 5 |
| Mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 |
| Coverage of lines and branches | 90% each | 100%, 100% | 100%, 100% | 100%, 100% |
| Setup, func, SS 0.63 V 100 C with 5% OCV | at least 20 ps | +74.5 ps (+2.4) | +65.4 ps (+8.8) | +73.6 ps (+2.0) |
| Setup, func, TT and FF | at least 20 ps | +211.6, +280.7 ps | +208.7, +280.0 ps | +210.2, +279.3 ps |
| Setup, shift, SS / TT / FF | at least 20 ps | +794.1 / +871.9 / +915.8 ps | +793.7 / +871.7 / +915.6 ps | +794.1 / +871.9 / +915.8 ps |
| Hold, func and shift, SS / TT / FF | at least 10 ps | +31.8 / +19.1 / +11.2 ps (+5.0 at FF) | +32.4 / +19.1 / +10.7 ps (+3.5) | +32.1 / +19.1 / +10.9 ps (+5.0) |
| Port-register clock spread | 5% of the period (53 ps) | 33.8 ps (22.0) | 33.7 ps | 33.7 ps |
| Cells added or moved by the change | at most 300 | | 300 added, 0 moved (294) | 72 added, 0 moved (39) |
| Frozen: macros, pins, pin order, outline, clock tree, placement | kept | | kept (new flops excepted) | kept (new flops excepted) |
| Cells | about 50,000 | 42,114 synthesized, 49,462 placed (47,957) | 49,762 placed | 49,534 placed |
| Utilization (own target check; sign-off's figure with well taps) | 46% within 3 points | 48.8% (49.52%); 1.0: 48.4% (49.06%) | 49.0% (49.69%) | 48.9% (49.56%) |
| Outline | 5:1, fixed at RTL freeze | core 345.0 x 69.1 um, die 349.3 x 73.4 um (25,655 um2) | same | same |
| SLVT share | at most 28% of cells | 0.0% | 0.0% | 0.0% |
| Router violations, DRC, LVS | 0, no marker, clean | 0, none, clean | 0, none, clean | 0, none, clean |
| Slew and capacitance | library limits | met | met | met |
| Static IR drop | at most 2% (the block's share of 3%) | 1.20% (0.94%) | 1.20% | 1.20% |
| Power on the workload | | 137.1 mW (137.0) | 137.0 mW | 137.2 mW |
| Own checks: reset X-check, scan shift, targets | all pass | 86/86, 16/16, 6/6 | 86/86, 16/16, 6/6 | 86/86, 16/16, 6/6 |

Paths through the register-file macro are estimates, because the macro has a typical timing view only. The drop is computed at the workload's macro power from that view, 7.2 mW a macro, where the plan assumed 3 mW; the power figures include 114.8 mW of macro power from the same view. Sign-off's DRC deck ran on 56 of the die's 280 windows, and does not judge the markers in rules that stock blocks also break (see Open items).

### What changed for 1.1

- **Reset distribution.** `core_rst_n` reaches about 900 reset gates across the row. A script builds its tree after global placement: a trunk of buffers from the west pin, a branch buffer at each slot's sink centroid and leaves of at most 16 sinks, with the trunk nets kept from repair, so that hold delay goes on leaves only (specification, Reset distribution). The reset's worst path at the clock tree went from +28.6 to +46.0 ps. At sign-off it is still the functional mode's worst path at every corner, now +74.5 ps at SS against +2.4 ps in 1.0.
- **Setup margin.** Every repair keeps 40 ps of setup margin: the goal and the 17 ps by which the global-route estimate is optimistic on long nets (specification, Timing budget).
- **Hold on the routed database.** Routing moves endpoints that repair left at its 10 ps margin by 0.5 to 8 ps, and 201 fell under 10 ps. The fix stage now repairs hold to 12 ps on sign-off's own extraction (1,340 buffers, one router pass of 37 minutes), and the late changes judge their new paths on that extraction too. The port budgets are now counted from a reference register chosen on the current parasitics before each repair.
- **Hold of the late changes.** Each change judges the hold of its new registers and scan links on sign-off's extraction of the base, with a margin of 22 ps. ECO 2 also judges the existing registers on the clock leaves that its new flops join, since the new sinks delay the leaf's clock: in flow-13 that left `u_ahb.word_q[0]` at +9.3 ps; in eco2-03 and flow-14 the register is buffered and ECO 2's hold is +10.9 ps (specification, Timing budget).

### Late changes

| Revision | Function | Layout | Record |
|---|---|---|---|
| ECO 1, writeback hold | When a message pair has lost a core's write port three times running, `coreN_wb_hold` holds that core's writeback and wait for one cycle, so that the pair is written; reads that meet the held requests return not-ready. Design review rows 16 and 17 are closed | 32 flops, 237 gates and 31 hold buffers in the ECO strips beside each core's write arbiter, each core's new flops in that core's scan chain; 24 pins under the 22 ps hold margin (all above 13 ps) left unbuffered by the cap of 300 cells; 1,022 nets routed again, 2,325 router violations after the first pass, 0 after the fourth, 17 minutes on 6 threads | `runs/flow-14-release.rst`, `runs/flow-13-release-candidate.rst`, `runs/eco1-02-flow10.rst`, `runs/eco1-01.rst` |
| ECO 2, stall status | `STALL[0]` at AHB address 0x04 records a not-ready read since the last clear | 10 flops, 29 gates and 33 hold buffers at the west end (17 of them on existing registers of the three clock leaves that the new flops join), four core-clock flops spliced into scan chain 0 and six fabric-clock flops into chain 15; 229 nets routed again, 0 violations after the sixth pass, 18 minutes on 6 threads | `runs/flow-14-release.rst`, `runs/eco2-03-loaded-leaves.rst`, `runs/eco2-02-flow10.rst` |

## Building and testing

The project needs these tools on the PATH: the `signoff` sign-off command, OpenROAD-flow-scripts (`$FLOW_HOME`, platform asap7), OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus Verilog and `patch`. `make model` also needs rumur, which it installs from Debian when missing.

| Command | What it does |
|---|---|
| `make ci` | The test command, and what `.ci/run` calls: `make test`, the lock, design and bench groups of both late changes (`make eco1-ci`, `eco2-ci`), the flow through global placement with its constraint, macro and supply checks, the floorplan and scan check, and `signoff run --early` on the placed database. It takes about 20 minutes on 6 cores. It leaves the layout, the late changes' layouts and the full sign-off of every revision to `make signoff`. |
| `make test` | `signoff run signoff/ackee_mdp.toml --only lock,design,bench,coverage,mutants` |
| `make synth`, `floorplan`, `global_place`, `place`, `cts`, `route`, `final`, `fix` | The implementation flow, stage by stage. A stage is redone when the content of its inputs changes. `fix` reads sign-off's extraction of the final database, repairs any slew or capacitance miss at the library limits with a 5% margin and any hold under 12 ps to 12 ps, and routes the changed nets again; a clean final database is taken over unchanged. |
| `make eco1`, `eco2` | The late changes laid out by script on the base database (`build/flow/fix.odb`) into `build/ecoN/`. `eco1-placed` stops before routing. |
| `make -j2 signoff` | Every stage to GDS and both late changes, then for each revision its views, the whole sign-off and the project's own checks. `signoff-base`, `signoff-eco1` and `signoff-eco2` run one revision. `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`. With `-j2` the base's sign-off runs beside ECO 1's layout, and ECO 1's beside ECO 2's. flow-14 ran it in 2 hours 7 minutes on a quiet 15-core machine: the base 1 hour 5 minutes on 8 threads (router passes of 28 and 15 minutes), each late change's layout about 20 minutes on 6, each sign-off 15 to 20 minutes. A detailed route takes about 20 GB: on a 47 GB machine run no more than two at once, with nothing else large beside them. |
| `make xcheck`, `scan-shift`, `check-targets` | The project's own checks: four-state reset simulation, scan shift through every chain, and the targets that the sign-off command does not measure. |
| `make views`, `check-views`, `views-commit` (`REVISION=base`, `eco1` or `eco2`) | The hand-off views of a revision in `build/views/REVISION`, their checks, and the copy of the small ones (LEF, Liberty, SDC) into `views/REVISION`, which the sign-off compares with the built ones. |
| `make trace-nets TRACE_REVISION=eco1` (`eco2`, `fix`) | The nets whose wires changed between a database and the one edited from it, against the nets that `eco_route` routed. |
| `make flow-hold-STAGE` | The endpoints under 30 ps of hold at FF on a stage's database, by class (`HOLD_SPEF` for an extraction). |
| `make rc-correlation`, `area-breakdown` | The flow's parasitics against the sign-off extraction, and the added cell area by class. |
| `make model` | The two Murphi protocol models (outside CI, about 3 minutes). |
| `make flow-picture-STAGE`, `flow-congestion-STAGE` | The layout picture and the global-route congestion map of a stage's database. |
| `make eco1-test`, `eco2-test`, `eco1-case`, `eco2-case` | The late changes' RTL and testbench patches applied to a copy, the function groups of their own sign-off configurations, and the bad inputs that must fail. |

Build results go to `build/`, which can be a link to a cache folder. The release of a revision is judged with `signoff run signoff/CONFIG.toml --release` on its database once `make signoff` has built it.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | The reference model, the register-file macro's simulation model and the Murphi models |
| `tb/` | The self-checking top-level testbench |
| `flow/` | Constraints by mode, the ORFS configuration and the Tcl of each stage |
| `signoff/` | The sign-off configurations of the three revisions, the locked limits and the list of open items |
| `tests/` | The project's own checks and the bad inputs that each is seen to fail on |
| `eco/` | The late changes as patches to the frozen RTL and testbench, with their layout scripts |
| `views/` | The committed hand-off views (LEF, Liberty at three corners, SDC by mode) of each revision |
| `doc/` | Specification, interface, design review, integration notes and protocol model notes |
| `runs/` | The run table, a record of each run that decided something, the recorded sign-off figures, the layout picture and the congestion map |

## Open items

- **Thin hold margins.** Every revision meets the 10 ps hold goal at FF by 0.7 to 1.2 ps (base +11.2, ECO 1 +10.7, ECO 2 +10.9 ps), and the cluster may find hold inside a block 4 to 6 ps worse when it times it flat (specification, Timing budget). ECO 1 left 24 of its new pins under its 22 ps margin when it reached the cap of 300 cells (the least at +13.3 ps), and its hold step does not judge the existing registers on the clock leaves it loads, as ECO 2's does. ECO 2's setup guard of 60 ps for those buffers is derived from an allowance of 40 ps for one buffer at SS, not from a measured SS delay.
- **Utilization.** ECO 1's utilization on the target check is 49.00%, on the band's edge, and all three revisions are over 49% on sign-off's figure with well taps (49.52 to 49.69%).
- **Port-register clock spread** rose from 22.0 to 33.8 ps (limit 53 ps), and the static drop from 0.94% to 1.20% (limit 2%). Only the reports were read: the latest port register is `g_enable_sync[1].u_sync.sync_out` (0.4704 ns against a mean of 0.4366 ns at SS), and the worst drop lies at the clock buffer `clkbuf_3_6__f_clock_tap_0_out` (81.81, 31.59). Why they moved since 1.0 has not been found.
- **The lock in the release run.** flow-14's clone lay where no locked files stand beside the project, so its sign-offs marked the lock check N/A; the release runs (release-04), on the same databases, compared it and passed.
- **DRC is sampled.** Sign-off ran the deck on 56 of the die's 280 windows of each revision, and it does not judge the markers there in rules that stock blocks also break.
- **Estimates.** Paths through the register-file macro, the slow and fast `core_clk` insertion delays, the macro power and the drop rest on the macro's typical-only view. The timing models carry no OCV derate (see the integration notes).
- **ECO 1 contract.** The hold contract of ECO 1 waits on the core team's approval (integration notes).
- `eco_route`'s retry after DRT-1231 has started once (ECO 1 on flow-09) and been stopped for memory; no later route needed it, so it has never completed.
