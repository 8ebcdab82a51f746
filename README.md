# Ackee-MDP

Ackee-MDP is the register-file message delivery port of an RPC core cluster. It holds the register files of eight eight-thread RV32 cores and writes the arguments of incoming RPC messages from the NIC's 272-bit credit-based link straight into the a0-a7 registers of a waiting thread. It is one flat ASAP7 block with 16 two-port 128 x 64 register-file macros, about 50,000 cells, a 937.5 MHz core clock and a 400 MHz AHB-Lite slave. It ships in three revisions on one footprint: the base block, and two late changes laid out by script on its routed database, ECO 1 (writeback hold) and ECO 2 (stall status).

![Routed block](runs/routed.png)

## Release 1.0

**Signed off: the base, ECO 1 and ECO 2.** Each revision gave SIGNOFF PASS in its full sign-off with `--record` in flow-11, the run of `make signoff` from a clean checkout, and each passed `signoff run --release` in release-02 at commit e16e14d: the base and ECO 1 on flow-11's databases, ECO 2 on eco2-02's, which is bit for bit flow-11's. The project's own checks pass on each revision's database. No item is pending (`signoff/pending` is empty). The margins that are thin, the figures that are estimates and the checks that were sampled or not run are listed under Open items.

Release 1.0 is commit 7d7d40d, tagged `v1.0`; its build inputs are those of flow-11's commits (below). Later commits change no build input unless the README says so.

**RTL freeze** is declared at commit a8dd7a9. The runs since then changed the power grid, the scan stitching, the flow's parasitics and last stage, and added the late changes as patches and layout scripts.

## Targets and results

Every figure comes from flow-11 (`runs/flow-11-release.rst`): `make -j2 signoff FLOW_CORES=8 ECO1_CORES=6 ECO2_CORES=6 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record` in a fresh clone at commit b672150, moved to 5d30481 before the late changes' layouts and to 16c9fbb and e16e14d before the sign-offs; those commits change make targets, the Liberty views' ordering and committed views, but no input of a layout. Its sign-off runs are signoff-09 (base), signoff-10 (ECO 1) and signoff-11 (ECO 2; the recipe's steps run by hand after a layout killed once for memory, see the record), and `runs/signoff.csv` holds their recorded figures. flow-11's base database is bit for bit flow-10's, and its late changes' databases are those of eco1-02 and eco2-02. The own-check figures come from `make xcheck`, `scan-shift` and `check-targets` in the same runs.

| Target | Limit | Base | ECO 1 | ECO 2 |
|---|---|---|---|---|
| Sustained message rate | at least 834 per 1,000 cycles | 977 | 1000 | 977 |
| Operand read latency | at most 4 cycles | 4 | 4 | 4 |
| All eight words readable after a beat | within 9 cycles | 5 | 5 | 5 |
| Mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 |
| Coverage of lines and branches | 90% each | 100%, 100% | 100%, 100% | 100%, 100% |
| Setup, func, SS 0.63 V 100 C with 5% OCV | 0 | +2.4 ps | +8.8 ps | +2.0 ps |
| Setup, func, TT and FF | 0 | +139.7, +207.1 ps | +146.1, +216.1 ps | +139.6, +207.1 ps |
| Setup, shift, SS | 0 | +766.6 ps | +766.7 ps | +766.6 ps |
| Hold, func and shift, SS / TT / FF | 0 | +26.1 / +14.4 / +5.0 ps | +22.5 / +10.0 / +3.5 ps | +26.1 / +14.4 / +5.0 ps |
| Port-register clock spread | 5% of the period (53 ps) | 22.0 ps | 22.0 ps | 22.0 ps |
| Cells added or moved by the change | at most 300 | | 294 added, 0 moved | 39 added, 0 moved |
| Frozen: macros, pins, pin order, outline, clock tree, placement | kept | | kept (new flops excepted) | kept (new flops excepted) |
| Cells | about 50,000 | 42,114 synthesized, 47,957 placed | 48,251 placed | 47,996 placed |
| Utilization (own target check; sign-off's figure with well taps) | 46% within 3 points | 48.4% (49.06%) | 48.5% (49.22%) | 48.4% (49.08%) |
| Outline | 5:1, fixed at RTL freeze | core 345.0 x 69.1 um, die 349.3 x 73.4 um (25,655 um2) | same | same |
| SLVT share | at most 28% of cells | 0.0% | 0.0% | 0.0% |
| Router violations, DRC, LVS | 0, no marker, clean | 0, none, clean | 0, none, clean | 0, none, clean |
| Slew and capacitance | library limits | met | met | met |
| Static IR drop | at most 2% (the block's share of 3%) | 0.94% | 0.94% | 0.94% |
| Power on the workload | | 137.0 mW | 136.9 mW | 137.0 mW |
| Own checks: reset X-check, scan shift, targets | all pass | 86/86, 16/16, 6/6 | 86/86, 16/16, 6/6 | 86/86, 16/16, 6/6 |

Paths through the register-file macro are estimates, because the macro has a typical timing view only. The drop is computed at the workload's macro power from that view, 7.2 mW a macro, where the plan assumed 3 mW; the power figures include 114.8 mW of macro power from the same view. Sign-off's DRC deck ran on 56 of the die's 280 windows, and does not judge the markers in 18 rules that stock blocks also break (see Open items).

The setup margin at SS is thin on one `core_rst_n` path (+2.4 ps; every other path has at least +31 ps). The flow times the block on parasitics fitted to sign-off's (the parasitics correlation record), and its repair leaves little in hand on that path. In ECO 1 the same path has +8.8 ps; its route changed wires around that path, and the difference has not been traced.

### Late changes

| Revision | Function | Layout | Record |
|---|---|---|---|
| ECO 1, writeback hold | When a message pair has lost a core's write port three times running, `coreN_wb_hold` holds that core's writeback and wait for one cycle, so that the pair is written; reads that meet the held requests return not-ready. Design review rows 16 and 17 are closed | 32 flops, 237 gates and 25 hold buffers in the ECO strips beside each core's write arbiter, each core's new flops in that core's scan chain; 1,109 nets routed again, 3,175 router violations after the first pass, 0 after the sixth, 50 minutes on 6 threads | `runs/eco1-02-flow10.rst`, `runs/eco1-01.rst`, `runs/eco1-read-faults.rst` |
| ECO 2, stall status | `STALL[0]` at AHB address 0x04 records a not-ready read since the last clear | 10 flops and 29 gates at the west end, four core-clock flops spliced into scan chain 0 and six fabric-clock flops into chain 15; 152 nets routed again, 0 violations after the sixth pass, 44 minutes on 6 threads | `runs/eco2-02-flow10.rst`, `runs/eco2-01.rst` |

## Building and testing

The project needs these tools on the PATH: the `signoff` sign-off command, OpenROAD-flow-scripts (`$FLOW_HOME`, platform asap7), OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus Verilog and `patch`. `make model` also needs rumur, which it installs from Debian when missing.

| Command | What it does |
|---|---|
| `make ci` | The test command, and what `.ci/run` calls: `make test`, the lock, design and bench groups of both late changes (`make eco1-ci`, `eco2-ci`), the flow through global placement with its constraint, macro and supply checks, the floorplan and scan check, and `signoff run --early` on the placed database. It takes about 20 minutes on 6 cores. It leaves the layout, the late changes' layouts and the full sign-off of every revision to `make signoff`. |
| `make test` | `signoff run signoff/ackee_mdp.toml --only lock,design,bench,coverage,mutants` |
| `make synth`, `floorplan`, `global_place`, `place`, `cts`, `route`, `final`, `fix` | The implementation flow, stage by stage. A stage is redone when the content of its inputs changes. `fix` repairs any slew or capacitance miss at the library limits with the sign-off parasitics and a 5% margin, or takes a clean final database over unchanged. |
| `make eco1`, `eco2` | The late changes laid out by script on the base database (`build/flow/fix.odb`) into `build/ecoN/`. `eco1-placed` stops before routing. |
| `make -j2 signoff` | Every stage to GDS and both late changes, then for each revision its views, the whole sign-off and the project's own checks. `signoff-base`, `signoff-eco1` and `signoff-eco2` run one revision. `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`. With `-j2` the base's sign-off runs beside ECO 1's layout. In flow-11 the base took 2 hours 6 minutes on 8 threads, each late change's layout about an hour on 6, and each sign-off 30 to 45 minutes. A detailed route takes about 20 GB: on a 47 GB machine run no more than two at once, with nothing else large beside them. |
| `make xcheck`, `scan-shift`, `check-targets` | The project's own checks: four-state reset simulation, scan shift through every chain, and the targets that the sign-off command does not measure. |
| `make views`, `check-views`, `views-commit` (`REVISION=base`, `eco1` or `eco2`) | The hand-off views of a revision in `build/views/REVISION`, their checks, and the copy of the small ones (LEF, Liberty, SDC) into `views/REVISION`, which the sign-off compares with the built ones. |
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

- **Thin setup.** Setup at SS is +2.4 ps in the base (+2.0 ps in ECO 2, +8.8 ps in ECO 1), on one `core_rst_n` path; every other base path has at least +31 ps. A setup margin in the flow's repair, or a reset tree built ahead of placement, has not been run.
- **Thin hold.** Hold at the fast corner is +5.0 ps in the base and ECO 2, and +3.5 ps in ECO 1 on a new scan link (`u_slice_1.u_arbiter.loss_q` to `wb_hold`). Flat timing of a block inside a top has been seen to read hold 4 to 6 ps worse than the block alone, so the cluster's own timing of the block may show misses at the fast corner. A larger hold margin needs a new base run and both layouts again.
- **Utilization with well taps.** On the target check's count of standard cells and macros it is 48.4% (base and ECO 2) and 48.5% (ECO 1), inside 46% within 3 points. Counting the 165 um2 of well taps as well, as sign-off's own utilisation figure does, it is 49.06%, 49.22% and 49.08%, just over the band's edge.
- **`make -j2 signoff` in one piece.** In flow-11 its late changes' layouts failed at the start because their stamps hashed the base database before it existed; that is fixed, and the late changes and the sign-offs then ran as `make signoff-eco1`, `signoff-eco2` and `signoff-base` in the same checkout, with ECO 2's views, sign-off and own checks run by hand in the recipe's order after its first layout was killed for memory. The fixed target has not run from start to end in one make.
- **DRC is sampled.** Sign-off ran the deck on 56 of the die's 280 windows of each revision (release-02), and it does not judge the 29,953 to 30,043 markers there (by revision) in 18 rules that stock blocks also break.
- **Estimates.** Paths through the register-file macro, the slow and fast `core_clk` insertion delays, the macro power and the drop rest on the macro's typical-only view. The timing models carry no OCV derate (see the integration notes).
- **ECO 1's nets.** The frozen check counts 1,188 nets with changed wires where `eco_route` routed 1,109 (ECO 2: 222 where 152 were routed). The difference has not been traced; the router's later passes may rip up kept nets.
- **ECO 1 contract.** The hold contract of ECO 1 waits on the core team's approval (integration notes).
- `eco_route`'s retry after DRT-1231 has started once (ECO 1 on flow-09) and been stopped for memory; no later route needed it, so it has never completed.
- The two late changes' layout scripts share about 40 lines of placement and counting code that could move into `eco/eco_lib.tcl`.
- The spoiled-view cases of `make check-views-cases` were last run on flow-09's views.
