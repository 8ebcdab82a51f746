# Ackee-MDP

Ackee-MDP is the register-file message delivery port of an RPC core cluster. It holds the register files of eight eight-thread RV32 cores and writes the arguments of incoming RPC messages from the NIC's 272-bit credit-based link straight into the a0-a7 registers of a waiting thread. It is one flat ASAP7 block with 16 two-port 128 x 64 register-file macros, about 50,000 cells, a 937.5 MHz core clock and a 400 MHz AHB-Lite slave.

![Routed block](runs/routed.png)

**Status: the base block and the ECO 2 revision are signed off; ECO 1 is not, and release 1.0 is not made.** flow-10 built the base with `make signoff` from a clean checkout of commit 4beb8e7, and in that run every sign-off check but the comparison of committed views passed (signoff-05), because the committed views were still flow-09's. The views of its database were then committed (8caf2fc) and the sign-off ran again on the same database and passed (signoff-06, SIGNOFF PASS, 29 checks, with `--record`). ECO 2 was then laid out by its script on that database in the same checkout and passed its own sign-off (SIGNOFF PASS, 30 checks, `make signoff-eco2`). The project's own checks pass on both. ECO 1's layout script passes the frozen, equivalence and crossings checks on its legalized database, but its route on flow-10's database had not finished when these figures were taken.

**RTL freeze** is declared at commit a8dd7a9. The runs since then changed the power grid, the scan stitching, the flow's parasitics and last stage only.

## Targets and results

The function figures and every implementation figure come from flow-10, the run of `make signoff` from a clean checkout (cloned at commit 4beb8e7, fix stage and own checks from b00f99f), and its sign-off runs signoff-05 and signoff-06, which gave the same figures on the same database. Each row names the run that gave it, and `runs/` holds the records (flow-10 in `runs/flow-10-clean-checkout.rst`). Later commits change the fix stage's routing and the late changes' scripts but no input of the stages up to the final database, and the fix stage takes flow-10's final database over unchanged, since no pin misses its limit.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained message rate | at least 834 per 1,000 cycles | 977 | signoff-05 (bench, workload run) |
| Operand read latency | at most 4 cycles | 4 | signoff-05 (bench, all runs) |
| All eight words readable after a beat | within 9 cycles | 5 | signoff-05 (bench, messages run) |
| Mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | signoff-05 |
| Coverage of lines and branches | 90% each | 100%, 100% | signoff-05 |
| Setup, func, SS 0.63 V 100 C with 5% OCV | 0 | +2.4 ps (TT +139.7, FF +207.1); every other path at least +31 ps | signoff-05 |
| Hold, func and shift | 0 | +5.0 ps at FF, +14.4 ps at TT, +26.1 ps at SS | signoff-05 |
| Setup, shift | 0 | +766.6 ps at SS | signoff-05 |
| Port-register clock spread | 5% of the period (53 ps) | 22.0 ps (sign-off), 24.4 ps SS and 13.4 ps FF (own check) | signoff-05, `make check-targets` |
| Cells | about 50,000 | 42,114 synthesized, 47,957 placed | signoff-05 |
| Utilization | 46% within 3 points | 45.6% at the floorplan, 48.4% on the final database (49.1% with the 165 um2 of well taps counted, as sign-off's own figure does) | `make check-targets`, the area breakdown, signoff-06 |
| Outline | 5:1, fixed at RTL freeze | core 345.0 x 69.1 um (23,847 um2), die 349.3 x 73.4 um (25,655 um2) | signoff-05 (die-area goal) |
| SLVT share | at most 28% of cells | 0.0% | `make check-targets` on flow-10 |
| Global-route overflow | 0 | 0 (19.9% of resources used) | flow-10 |
| Router violations, DRC, LVS | 0, no marker, clean | 0, no marker, clean | signoff-05 |
| Slew and capacitance | library limits | met (least slew slack 0.2% of the limit, at the fix stage) | signoff-05 |
| Static IR drop | at most 2% (the block's share of 3%) | 0.94% | signoff-05 |
| Power on the workload | | 137.0 mW (macros 114.8 mW, an estimate from the typical-only macro view) | signoff-05 |

Paths through the register-file macro are estimates, because the macro has a typical timing view only. The drop is computed at the workload's macro power from that view, 7.2 mW a macro, where the plan assumed 3 mW.

The setup margin at SS is thinner than flow-09's +46.4 ps. The flow now times the block on parasitics fitted to sign-off's (the parasitics correlation record), where the platform's were about 20% pessimistic, and its repair no longer leaves that much in hand on the one reset path. flow-09's figures are not kept, because the current commit no longer builds its database.

### Late changes

| Revision | State | Cells added and moved | Record |
|---|---|---|---|
| ECO 1, writeback hold | Function fixed (design review rows 16 and 17 closed). The layout script passes the frozen, equivalence, RTL and crossings checks on its legalized database of flow-09. Its route on flow-09 stopped with DRT-1231, and its route on flow-10's database (294 cells added, none moved) was still running when these figures were taken. Not signed off. | 294 of 300 on flow-10 (285 on flow-09) | `runs/eco1-01.rst`, `runs/eco1-read-faults.rst` |
| ECO 2, stall status | **Signed off on flow-10's database** (SIGNOFF PASS, 30 checks, with `make signoff-eco2` in the clean checkout). Setup +2.0 ps at SS, hold +5.0 ps at FF; own checks pass. | 39 of 300 (0 moved, 222 nets with new wires) | `runs/eco2-02-flow10.rst`, `runs/eco2-01.rst` |

## Building and testing

The project needs these tools on the PATH: the `signoff` sign-off command, OpenROAD-flow-scripts (`$FLOW_HOME`, platform asap7), OpenROAD, Yosys with `read_slang`, Verilator 5 and Icarus Verilog. `make model` also needs rumur, which it installs from Debian when missing.

| Command | What it does |
|---|---|
| `make ci` | The test command: `make test`, then the flow through global placement with its constraint, macro and supply checks, the floorplan and scan check, and `signoff run --early` on the placed database. This is what `.ci/run` calls. It does not run the late changes' checks, the layout or the full sign-off. |
| `make test` | `signoff run signoff/ackee_mdp.toml --only lock,design,bench,coverage,mutants` |
| `make synth`, `floorplan`, `global_place`, `place`, `cts`, `route`, `final`, `fix` | The implementation flow, stage by stage. A stage is redone when the content of its inputs changes. `fix` repairs any slew or capacitance miss at the library limits with the sign-off parasitics and a 5% margin, or takes a clean final database over unchanged. |
| `make eco1`, `eco2` | The late changes laid out by script on the base database (`build/flow/fix.odb`) into `build/ecoN/`. `eco1-placed` stops before routing. |
| `make signoff` | Every stage to GDS and both late changes, then for each revision its views, the whole sign-off and the project's own checks. `signoff-base`, `signoff-eco1` and `signoff-eco2` run one revision. `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`. It takes hours. |
| `make xcheck`, `scan-shift`, `check-targets` | The project's own checks: four-state reset simulation, scan shift through every chain, and the targets that the sign-off command does not measure. |
| `make views`, `check-views`, `views-commit` (`REVISION=base`, `eco1` or `eco2`) | The hand-off views of a revision in `build/views/REVISION`, their checks, and the copy of the small ones (LEF, Liberty, SDC) into `views/REVISION`, which the sign-off compares with the built ones. |
| `make rc-correlation`, `area-breakdown` | The flow's parasitics against the sign-off extraction, and the added cell area by class. |
| `make model` | The two Murphi protocol models (outside CI, about 3 minutes). |
| `make flow-picture-STAGE`, `flow-congestion-STAGE` | The layout picture and the global-route congestion map of a stage's database. |
| `make eco1-test`, `eco2-test`, `eco1-case`, `eco2-case` | The late changes' RTL and testbench patches applied to a copy, the function groups of their own sign-off configurations, and the bad inputs that must fail. |

Build results go to `build/`, which can be a link to a cache folder.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | The reference model, the register-file macro's simulation model and the Murphi models |
| `tb/` | The self-checking top-level testbench |
| `flow/` | Constraints by mode, the ORFS configuration and the Tcl of each stage |
| `signoff/` | The sign-off configuration, the locked limits and the list of open items |
| `tests/` | The project's own checks and the bad inputs that each is seen to fail on |
| `eco/` | The late changes as patches to the frozen RTL and testbench, with their scripts |
| `doc/` | Specification, interface, design review, integration notes and protocol model notes |
| `runs/` | The run table, a record of each run that decided something, the recorded sign-off figures, the layout picture and the congestion map |

## Open items

- ECO 1 is not signed off. Its route on flow-10's database (294 cells added, 1,109 nets routed again) had 3,175 violations after the router's first pass and was still running when these figures were taken. Its first route on flow-09's database stopped with DRT-1231. Its views are not built, so its sign-off's comparison of committed views fails until they are. Release 1.0 is not made.
- The router leaves kept wires alone in its first three passes, so a late change's new cells and nets meet them in many places (ECO 1 on flow-09: 263 violations after two passes, 72 of them kept nets on new cells, then DRT-1231). `eco_route` now also routes again the kept nets whose M1 or M2 wires cross a new cell. With that, ECO 2 on flow-10 (152 nets, 78 of them such nets) went from 712 violations after the first pass to 20, 7, 2, 2 and 0, and routed in 44 minutes on 6 threads. ECO 1 has not been routed this way yet.
- Utilization is 48.4% on the target check's count of standard cells and macros, which the plan's band is judged on. Counting the 165 um2 of well taps as well, as sign-off's own utilisation figure does, it is 49.1%, 0.05 points over the band's edge.
- Setup at SS is +2.4 ps on one `core_rst_n` path. A setup margin in the flow's repair, or a reset tree built ahead of placement, has not been run.
- Hold at the fast corner is +5.0 ps, a thin margin for the cluster's own timing of the block's ports.
- `eco_route`'s retry after DRT-1231 has started once (ECO 1 on flow-09), and that attempt was stopped for memory, so it has never completed.
- The timing models carry no OCV derate (see the integration notes).
- The two late changes' layout scripts still share about 40 lines of placement and counting code that could move into `eco/eco_lib.tcl`.
