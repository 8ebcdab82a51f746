# Ackee-MDP

Ackee-MDP is the register-file message delivery port of an RPC core cluster. It holds the register files of eight eight-thread RV32 cores and writes the arguments of incoming RPC messages from the NIC's 272-bit credit-based link straight into the a0-a7 registers of a waiting thread. It is one flat ASAP7 block with 16 two-port 128 x 64 register-file macros, about 50,000 cells, a 937.5 MHz core clock and a 400 MHz AHB-Lite slave. It ships in three revisions on one footprint: the base block, and two late changes laid out by script on its routed database, ECO 1 (writeback hold) and ECO 2 (stall status).

![Routed block, release 1.3 base (flow-17): macros dark, flops green, clock cells red](runs/routed.png)

## Release 1.3

**Status (design, flow and late-change files of commit 904fa8f; figures from flow-17, reproduced by flow-18 from a fresh clone of 25b88bc; later commits add documents, records, measurements and a route case, and change no stage): all three revisions are signed off (SIGNOFF PASS on the base, ECO 1 and ECO 2), and `signoff/pending` is empty. ECO 1 meets its hold goal for the first time (+11.5 ps at FF after the flavour swap). `signoff run --release` passed on each of them. `make -j2 signoff` on a fresh clone of commit 25b88bc (flow-18) rebuilt all three from synthesis in 3 hours 2 minutes with the same sign-off figures and layout geometry, SIGNOFF PASS on each.** Release 1.3 mends the status reads after resets. The fabric side of the status handshake is reset by the core reset, registered beside the snapshot and brought into the fabric domain through a two-flop synchronizer, and no longer by `fabric_rst_n`. A fabric reset therefore never stops the snapshots, and after a power-up within the integration notes' reset rules `CORE_STATUS` reads return the reset state (zero) until a snapshot taken after the release arrives. ECO 2's `STALL` synchronizer is reset by neither reset. The testbench checks these reads after every reset (the runs core_reset, fabric_reset and ahb in the base, stall_status in ECO 2), and on the design before the mend they fail. Three flow checks are as strict as the targets: the base route stage fails on a router report with any violation (`route_drc.tcl`), CI holds placement to 46% within 3 points, and the sign-off configurations list exactly the registers that the clock tree step clocks early (`signoff/ackee_mdp.offsets.toml`, 420 registers).

flow-17 (`runs/flow-17-release.rst`) laid out all three revisions from synthesis in the main checkout and signed them off with `SIGNOFF_FLAGS=--record`. Every route ended clean: the base's route stage, both fix rounds and both late changes, each in its first attempt. The fix stage now times the routed base at TT alone and swaps the driver of any clock net with a register pin over 57 ps to its next drive strength, which took the worst clock-pin slew from 62.0 to 54.7 ps (sign-off's limit is 60 ps). The late changes' hold step judges the pins behind every net that lost a load, ECO 1's new flops stay off the port buffers' leaves, and both changes end with a flavour swap on their routed databases (`hold_swap.tcl`), which mends short hold paths with no new cell and no new wire. Their first sign-offs, before the swap, read +7.8 ps (ECO 1) and +6.4 ps (ECO 2) of hold at FF against the 10 ps goal. flow-18 (`runs/flow-18-fresh-clone.rst`) then ran `make -j2 signoff` on a fresh clone with an empty build folder and no setting beyond the four tool variables: every sign-off figure but the simulation time and the geometry of all three layouts came out as in flow-17 (the locked limits were not beside that clone, so its lock check was not applicable).

Release 1.2 (commit 4e0d817, flow-15) signed off the base and ECO 2 and left ECO 1 open on its hold goal and routing; no tag `v1.2` is set. Release 1.1 is tagged `v1.1` (commit 180654e, whose design, flow and view files are those of 06b41d8, the flow-14 run), and release 1.0 is commit 7d7d40d, tagged `v1.0`; both stay buildable from their tags.

**RTL freeze** is declared at commit a8dd7a9. The runs since then changed the power grid, the scan stitching, the flow's parasitics, reset distribution, margins, the clock distribution, the hold repair and last stage, the status path's resets, and added the late changes as patches and layout scripts.

## Targets and results

Every 1.3 figure comes from flow-17's sign-offs (`runs/flow-17-release.rst`), whose figures are in `runs/signoff.csv`; the 1.2 figures in parentheses are flow-15's.

| Target | Limit | Base 1.3 (1.2) | ECO 1 1.3 (1.2) | ECO 2 1.3 (1.2) |
|---|---|---|---|---|
| Sustained message rate | at least 834 per 1,000 cycles | 977 | 1000 | 977 |
| Operand read latency | at most 4 cycles | 4 | 4 | 4 |
| All eight words readable after a beat | within 9 cycles | 5 | 5 | 5 |
| Mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 |
| Coverage of lines and branches | 90% each | 100%, 100% | 100%, 100% | 100%, 100% |
| Power on the workload (goal) | at most 136.5 mW | 135.46 mW (135.60) | 135.33 mW (135.46) | 135.51 mW (135.63) |
| Cell area (goal) | at most 7,000 um2 | 6,810.0 um2 (6,825.9) | 6,851.0 um2 (6,866.8) | 6,822.7 um2 (6,835.7) |
| Setup, func, SS 0.63 V 100 C with 5% OCV (goal) | at least 20 ps | +60.2 ps (+81.9) | +61.2 ps (+81.6) | +59.6 ps (+80.0) |
| Setup, func, TT and FF | at least 20 ps | +184.7, +251.3 ps | +184.1, +251.0 ps | +183.2, +249.3 ps |
| Setup, shift, SS / TT / FF | at least 20 ps | +806.1 / +889.4 / +932.5 ps | +806.1 / +889.4 / +932.5 ps | +806.1 / +889.3 / +931.4 ps |
| Hold, func and shift, SS / TT / FF (goal) | at least 10 ps | +30.9 / +20.5 / +12.0 ps (+11.5 at FF) | +31.0 / +20.0 / +11.5 ps (+4.9 at FF), goal met | +30.9 / +20.4 / +10.9 ps (+11.4) |
| Clock-pin slew at TT | at most 60 ps | 54.7 ps | 54.7 ps | 54.9 ps |
| Port-register clock spread at SS | 5% of the period (53 ps) | 37.7 ps (47.3) | 37.9 ps (47.3) | 37.7 ps (47.3) |
| Cells added or moved by the change | at most 300 | | 300 added, 0 moved, 20 resized (300) | 125 added, 0 moved, 4 resized (85) |
| Frozen: macros, pins, pin order, outline, clock tree, placement | kept | | kept (new flops excepted) | kept (new flops excepted) |
| Cells | about 50,000 | 42,330 synthesized, 46,324 placed (46,469) | 46,624 placed (46,769) | 46,449 placed (46,554) |
| Utilization (own target check; sign-off's figure with well taps) | 46% within 3 points | 47.4% (48.10%); 1.2: 47.5% | 47.6% (48.27%) | 47.5% (48.15%) |
| Outline | 5:1, fixed at RTL freeze | core 345.0 x 69.1 um, die 349.3 x 73.4 um (25,655 um2) | same | same |
| SLVT share | at most 28% of cells | 0.0% | 0.0% | 0.0% |
| Router violations, DRC, LVS | 0, no marker, clean | 0, none, clean | 0, none, clean (1.2: 42 router violations) | 0, none, clean |
| Slew and capacitance | library limits | met | met | met |
| Static IR drop | at most 2% (the block's share of 3%) | 1.01% (1.03%) | 1.00% (1.04%) | 1.01% (1.03%) |
| Own checks: reset X-check, scan shift, targets | all pass | 86/86, 16/16, 6/6 | 86/86, 16/16, 6/6 | 86/86, 16/16, 6/6 |

Paths through the register-file macro are estimates, because the macro has a typical timing view only. The drop is computed at the workload's macro power from that view, 7.2 mW a macro, where the plan assumed 3 mW; the power figures include 114.8 mW of macro power from the same view. Sign-off's DRC deck ran on 56 of the die's 280 windows, and does not judge the markers in rules that stock blocks also break (see Open items). The worst setup path at SS is now the core reset from its port (an input budget of 400 ps) through the reset trunk's slot 1 branch into `u_slice_5.u_read_0.rd_data[28]`, at +60.2 ps (release 1.2: +81.9 ps on another path). The reset takes 483 ps from the port to the D pin, and the capturing register's leaf is clocked 76 ps ahead of the budget's reference pin, with no reconvergence credit for their shared 357 ps of tree because the launch is a port; the same path in 1.2 was not compared (flow-17 measure record). The static drop's worst point, on both rails, is beside the west edge of `u_slice_5.u_bank_0`'s macro at mid-height (7.0 mV on VDD). The port-register clock spread in the table is the project's target check over all 2,404 port registers, set by the listed register `u_ingress.msg_words_p1[130]`, whose lead is intended; sign-off's port skew, which leaves the listed registers out, is 30.7 ps at SS.

### What changed for 1.2

Figures of the base, 1.1 against 1.2, from `make clock-report`, `power-groups` and `area-breakdown` on the released databases (flow-15 record, release-1.1-measure record).

- **Clock distribution** (specification, Clock distribution). Leaf clusters are sized from the slew limit and the sink density (up to 30 sinks within 30 um, where the tree builder's default gave about 7), and the staging entries' clock gates hang straight on their region's gate buffer. The core clock's tree went from 1,521 buffers (280.8 um2) on 16 levels to 555 (105.4 um2) on 14, the register insertion delay at SS from a mean of 436.6 to 417.8 ps (the plan's target was about 390 ps), and the clock network's power from 4.40 to 3.04 mW.
- **Input-port registers early.** The registers that a data input reaches with under 35 ps of hold at FF on ideal clocks, and that have 45 ps of onward hold, hang on a port buffer in their region, balanced a tenth of the latency ahead, and are listed to sign-off as timing offsets with that reason. The listed registers stand 24.1 ps before the mean at SS and 12.5 ps at FF. Hold buffers from input ports fell from 2,976 to 2,022.
- **Scan chains ordered by clock leaf** after the tree, each chain keeping its flops, length and inversion parity (scan order record). Hold buffers on scan inputs fell from 2,066 to 555.
- **Hold on the routed database in two rounds.** The second round reads sign-off's extraction of the first round's result and repairs what the first round's route took: 629 endpoints and 565 buffers, then 44 and 39 (1.1: 1,379 and 1,340), with 1,930 and 140 nets routed again (1.1: 4,837).
- **Late changes' hold step.** Worst pin first, timed again after every cell for hold at FF and setup at SS (a guard of 25 ps with the cell in place, not an allowance); a gate of the change is made slower first, then a BUFx2, then HB2 to HB4 delay cells, at most three cells a pin; every short pin is raised to 12 ps before any goes to the 22 ps margin. ECO 1 judges the existing registers on the clock leaves that its new flops join, as ECO 2 does.
- **Power and area.** All hold buffers together went from 5,130 to 3,107 and their power from 1.20 to 0.92 mW; placed cells from 49,462 to 46,469. The macro input pins took more hold buffers (87 to 504), and the macro clock pins now reach the macros 10.3 ps after the registers' mean at SS, where 1.1 had them 13.3 ps before it; that lag is the likely cause, but no run with the macro branch moved has tested it.

### Late changes

| Revision | Function | Layout | Record |
|---|---|---|---|
| ECO 1, writeback hold | When a message pair has lost a core's write port three times running, `coreN_wb_hold` holds that core's writeback and wait for one cycle, so that the pair is written; reads that meet the held requests return not-ready. Design review rows 16 and 17 are closed | 32 flops, 241 gates and 27 hold cells in the ECO strips beside each core's write arbiter (300, the cap), each core's new flops in that core's scan chain and off the port buffers' leaves; 1,323 pins judged (new pins, scan links, the existing registers of the loaded clock leaves and 238 pins behind 64 nets that lost a load), every one raised to 12 ps on the estimate, 493 left under the 22 ps margin by the cap; 1,063 nets routed again, clean in the first attempt (21 minutes on 6 threads); then 21 flavour swaps on the routed database | `runs/flow-17-release.rst`, `runs/flow-15-release.rst`, `runs/eco-hold-steps.rst` |
| ECO 2, stall status | `STALL[0]` at AHB address 0x04 records a not-ready read since the last clear | 10 flops, 28 gates and 87 hold cells at the west end (72 of them on existing registers of the clock leaves that the new flops join, 15 on the change's own pins, 3 of its gates made slower), four core-clock flops spliced into scan chain 0 and six fabric-clock flops into chain 15; none of its 130 judged pins under 22 ps on the estimate; 343 nets routed again, clean in the first attempt (19 minutes on 6 threads); then 6 flavour swaps on the routed database, which took the stall clear acknowledge synchronizer's first stage from +6.5 to +11.0 ps at FF | `runs/flow-17-release.rst`, `runs/eco-hold-steps.rst`, `runs/eco2-03-loaded-leaves.rst` |

## Building and testing

The project needs these tools on the PATH: the `signoff` sign-off command, OpenROAD-flow-scripts (`$FLOW_HOME`, platform asap7), OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus Verilog and `patch`. `make model` also needs rumur, which it installs from Debian when missing.

| Command | What it does |
|---|---|
| `make ci` | The test command, and what `.ci/run` calls: `make test`, the lock, design and bench groups of both late changes (`make eco1-ci`, `eco2-ci`), the flow through global placement with its constraint, macro and supply checks, the floorplan and scan check (46% within 3 points) with its bad inputs, the offset list's and the router-report check's bad inputs, and `signoff run --early` on the placed database. It takes about 20 minutes on 6 cores. It leaves the layout, the late changes' layouts and the full sign-off of every revision to `make signoff`. |
| `make test` | `signoff run signoff/ackee_mdp.toml --only lock,design,bench,coverage,mutants` |
| `make synth`, `floorplan`, `global_place`, `place`, `cts`, `route`, `final`, `fix1`, `fix` | The implementation flow, stage by stage. A stage is redone when the content of its inputs changes. `fix1` reads sign-off's extraction of the final database, swaps the driver of any clock net with a register pin over 57 ps of slew at TT to its next drive strength (`clock_slew.tcl`, timed at TT alone), repairs any slew or capacitance miss at the library limits with a 5% margin and any hold under 12 ps to 12 ps, and routes the changed nets again; `fix` does the same once more on `fix1`'s result, for what that route took. A round with nothing to repair takes its input over unchanged. The route stage fails when the router's final report holds any violation, and a fix round when `eco_route` still has violations after four attempts; an attempt that leaves no fewer violations than the one before sends the whole die round again from its guides. |
| `make eco1`, `eco2` | The late changes laid out by script on the base database (`build/flow/fix.odb`) into `build/ecoN/` (`routed.odb`), then the flavour swap of their short hold paths on sign-off's extraction of that database (`hold_swap.tcl`, `final.odb`). `eco1-placed` stops before routing. |
| `make -j2 signoff` | Every stage to GDS and both late changes, then for each revision its views, the whole sign-off and the project's own checks. `signoff-base`, `signoff-eco1` and `signoff-eco2` run one revision. `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`. With `-j2` the base's sign-off runs beside ECO 1's layout, and ECO 1's beside ECO 2's. flow-18 ran it for release 1.3 from a fresh clone in 3 hours 2 minutes on the 15-core machine, beside a CI rehearsal in its first hour. In flow-17 (stage by stage) the base took about 2 hours on 8 threads (router passes of 38, 18 and 14 minutes), each late change's layout about 25 minutes on 6 and its flavour swap about 15 (with the extraction), each sign-off 15 to 25 minutes. A detailed route takes about 20 GB: on a 47 GB machine run no more than two at once, with nothing else large beside them. |
| `make xcheck`, `scan-shift`, `check-targets` | The project's own checks: four-state reset simulation, scan shift through every chain, and the targets that the sign-off command does not measure. |
| `make views`, `check-views`, `views-commit` (`REVISION=base`, `eco1` or `eco2`) | The hand-off views of a revision in `build/views/REVISION`, their checks, and the copy of the small ones (LEF, Liberty, SDC) into `views/REVISION`, which the sign-off compares with the built ones. |
| `make trace-nets TRACE_REVISION=eco1` (`eco2`, `fix1`, `fix`) | The nets whose wires changed between a database and the one edited from it, against the nets that `eco_route` routed. |
| `make flow-hold-STAGE` | The endpoints under 30 ps of hold at FF on a stage's database, by class (`HOLD_SPEF` for an extraction). |
| `make rc-correlation`, `area-breakdown` | The flow's parasitics against the sign-off extraction, and the added cell area by class. |
| `make check-offsets`, `offsets-commit` | The comparison of the committed offset list (`signoff/ackee_mdp.offsets.toml`) with the one that the clock tree step wrote, and the copy of the built list into `signoff/`. `check-offsets-case` must see the comparison fail on a list with a register left out. |
| `make route-drc-cases` | The router-report check on a report with violations, a missing report and an empty one. |
| `make -j2 eco-route-whole-case` | `eco_route` on a routed database (`ECO_ROUTE_CASE_DB`, the base's `fix.odb`) with the router's first two reports made up: 3 and 3 violations must route the whole die again and clean, and 3 then 2 (the bad input) must not, so that case fails. Outside CI: a whole-die detailed route, about 48 minutes and 19 GB on 6 threads. |
| `make clock-report`, `power-groups` | The clock tree per level with insertion delays at SS and FF, the port registers and listed offsets against the mean, and the input-port hold terms (`CLOCK_DB`, `CLOCK_SPEF`); the workload's power by group from a sign-off run (`POWER_RUN`). |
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

- **`eco_route`'s whole-die branch** has run only in its case (`make -j2 eco-route-whole-case`, eco-route-whole-case record): made-up reports of 3 and 3 violations on flow-17's base sent the whole die to the router, which routed it clean in 48 minutes on 6 threads. No stage of the flow has met an attempt without progress of its own, and the rerouted die was neither timed nor signed off.
- **Clock targets missed** (flow-17 measure record, `make clock-report`, `power-groups` and `area-breakdown` on flow-17's base). The register insertion delay at SS is 416.6 ps against the specification's target of about 390 ps. The 420 listed input-port registers stand 37.5 ps before the mean at SS and 19.9 ps at FF, where the specification derives about 36 and 27 ps, so 1,793 hold buffers remain on input ports (1.2: 2,022), and the macro clock pins reach the macros 3.6 ps after the registers' mean at SS (1.2: 10.3), with 380 hold buffers on macro input pins (1.2: 504). The design review's rows 18 to 26 give what each of these leaves open. The area breakdown was not run on the late changes.
- **Thin hold margins.** The base has +12.0 ps and ECO 2 +10.9 ps at FF over the 10 ps goal, and the cluster may find hold inside a block 4 to 6 ps worse when it times it flat (specification, Timing budget). ECO 2's worst pin, the stall clear acknowledge synchronizer's first stage, has no slower flavour left on its path.
- **DRC is sampled.** Sign-off ran the deck on 56 of the die's 280 windows of each revision, and it does not judge the markers there in rules that stock blocks also break. Sign-off's routing check reads the database's connectivity; the project's route stage and `eco_route` read the router's report.
- **Estimates.** Paths through the register-file macro, the slow and fast `core_clk` insertion delays, the macro power and the drop rest on the macro's typical-only view. The timing models carry no OCV derate (see the integration notes).
- **ECO 1 contract.** The hold contract of ECO 1 waits on the core team's approval (integration notes).
