# Ackee-MDP

Ackee-MDP is the register-file message delivery port of an RPC core cluster. It holds the register files of eight eight-thread RV32 cores and writes the arguments of incoming RPC messages from the NIC's 272-bit credit-based link straight into the a0-a7 registers of a waiting thread. It is one flat ASAP7 block with 16 two-port 128 x 64 register-file macros, about 50,000 cells, a 937.5 MHz core clock and a 400 MHz AHB-Lite slave. It ships in three revisions on one footprint: the base block, and two late changes laid out by script on its routed database, ECO 1 (writeback hold) and ECO 2 (stall status).

![Routed block, release 1.2 base (flow-15): macros dark, flops green, clock cells red](runs/routed.png)

## Release 1.3, in progress

**Status: the current RTL is not laid out to sign-off, so no revision of it is signed off.** Release 1.3 mends the status reads after resets. The fabric side of the status handshake is now reset by the core reset, registered beside the snapshot and brought into the fabric domain through a two-flop synchronizer, and no longer by `fabric_rst_n`. A fabric reset therefore never stops the snapshots, and after power-up `CORE_STATUS` reads return the reset state (zero) until a snapshot taken after the release arrives. ECO 2's `STALL` synchronizer is reset by neither reset. The testbench checks these reads after every reset (the runs core_reset, fabric_reset and ahb in the base, stall_status in ECO 2), and on the design before the mend they fail. The same release makes three flow checks as strict as the targets: the base route stage fails on a router report with any violation (`route_drc.tcl`), CI holds placement to 46% within 3 points, and the sign-off configurations list exactly the registers that the clock tree step clocks early (`signoff/ackee_mdp.offsets.toml`, 420 registers on flow-16's base).

flow-16 (`runs/flow-16-status-resets.rst`) laid out the new base with the design and flow files of commit 4606cf8 in the main checkout. The route stage ended clean (0 router violations), and the fix stage's first round routed 386 hold buffers clean once new cells kept a free site on each side. The second round's 34 buffers left 4 router violations through four attempts, so `make fix` stops there and the late changes were not laid out. Sign-off of the first round's database (`fix1.odb`, not a released database) failed its equivalence check and gate-level simulation: the clock tree stage's scan reorder had moved a buffer that drives both logic and the way to `scan_out` onto another flop, which changed six registers and `ahb_hrdata[4]`. `scan_order.tcl` now keeps each chain's last flop and fails when any pin other than a scan input changes its net (seen to fail on flow-16's tree), but no layout has been made with it, and a new one must start at the clock tree stage. The views in `views/` and the figures in `runs/signoff.csv` are still those of release 1.2, whose RTL predates the mend, and the delivered SDC with the corrected crossing comments has not been rebuilt.

## Release 1.2

**Status at release 1.2 (RTL and flow of commit 4e0d817, before the status mend): the base and ECO 2 were signed off (SIGNOFF PASS, and `signoff run --release` passed on both); ECO 1 was open on its hold goal and on its routing; the one-piece fresh-clone run was not made.** Release 1.2 takes power and area out of the clock distribution and the hold repair, and adds two goals to the locked limits: at most 136.5 mW on the workload and at most 7,000 um2 of cell area in every revision. All three revisions meet both (135.46 to 135.63 mW, 6,825.9 to 6,866.8 um2). flow-15 built the three revisions stage by stage in the main checkout with the design, flow and late-change files of commit 4e0d817, and signed them off with `SIGNOFF_FLAGS=--record` beside the locked files; the views of its databases are committed at 87bb350. ECO 1 misses the hold goal (+4.9 ps at FF against 10 ps), which is listed in `signoff/pending` (sign-off then reads the goal as open; its release run cannot pass), and its database ended its route with 42 router violations that sign-off did not report. Since commit 4395e6c the layout scripts fail on such a route, so at the current commit `make eco1` stops at ECO 1's route, while the base and ECO 2 build as in flow-15. No tag `v1.2` is set, because release 1.2 is not signed off in full.

Release 1.1 is tagged `v1.1` (commit 180654e, whose design, flow and view files are those of 06b41d8, the flow-14 run), and release 1.0 is commit 7d7d40d, tagged `v1.0`; both stay buildable from their tags.

**RTL freeze** is declared at commit a8dd7a9. The runs since then changed the power grid, the scan stitching, the flow's parasitics, reset distribution, margins, the clock distribution, the hold repair and last stage, and added the late changes as patches and layout scripts.

## Targets and results

Every 1.2 figure comes from flow-15 (`runs/flow-15-release.rst`, files of commit 4e0d817), whose sign-off figures are in `runs/signoff.csv`; the release runs are release-05. The 1.1 figures are flow-14's.

| Target | Limit | Base 1.2 (1.1) | ECO 1 1.2 (1.1) | ECO 2 1.2 (1.1) |
|---|---|---|---|---|
| Sustained message rate | at least 834 per 1,000 cycles | 977 | 1000 | 977 |
| Operand read latency | at most 4 cycles | 4 | 4 | 4 |
| All eight words readable after a beat | within 9 cycles | 5 | 5 | 5 |
| Mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 |
| Coverage of lines and branches | 90% each | 100%, 100% | 100%, 100% | 100%, 100% |
| Power on the workload (goal) | at most 136.5 mW | 135.60 mW (137.15) | 135.46 mW (137.00) | 135.63 mW (137.17) |
| Cell area (goal) | at most 7,000 um2 | 6,825.9 um2 (7,149.2) | 6,866.8 um2 (7,189.7) | 6,835.7 um2 (7,158.1) |
| Setup, func, SS 0.63 V 100 C with 5% OCV (goal) | at least 20 ps | +81.9 ps (+74.5) | +81.6 ps (+65.4) | +80.0 ps (+73.6) |
| Setup, func, TT and FF | at least 20 ps | +210.3, +268.6 ps | +210.3, +268.9 ps | +209.7, +267.9 ps |
| Setup, shift, SS / TT / FF | at least 20 ps | +776.4 / +856.9 / +900.8 ps | +776.4 / +856.9 / +900.8 ps | +776.4 / +856.9 / +900.8 ps |
| Hold, func and shift, SS / TT / FF (goal) | at least 10 ps | +28.8 / +17.3 / +11.5 ps (+11.2 at FF) | **+29.2 / +16.9 / +4.9 ps (+10.7 at FF), open** | +29.1 / +17.0 / +11.4 ps (+10.9) |
| Port-register clock spread | 5% of the period (53 ps) | 47.3 ps (33.8) | 47.3 ps (33.7) | 47.3 ps (33.7) |
| Cells added or moved by the change | at most 300 | | 300 added, 0 moved (300) | 85 added, 0 moved (72) |
| Frozen: macros, pins, pin order, outline, clock tree, placement | kept | | kept (new flops excepted) | kept (new flops excepted) |
| Cells | about 50,000 | 42,114 synthesized, 46,469 placed (49,462) | 46,769 placed (49,762) | 46,554 placed (49,534) |
| Utilization (own target check; sign-off's figure with well taps) | 46% within 3 points | 47.5% (48.16%); 1.1: 48.8% (49.52%) | 47.6% (48.33%) | 47.5% (48.20%) |
| Outline | 5:1, fixed at RTL freeze | core 345.0 x 69.1 um, die 349.3 x 73.4 um (25,655 um2) | same | same |
| SLVT share | at most 28% of cells | 0.1% | 0.1% | 0.1% |
| Router violations, DRC, LVS | 0, no marker, clean | 0, none, clean | **42 router violations (14 shorts), open**; sign-off: 0 opens, shorts and rule violations, no DRC marker in its windows, LVS clean | 0, none, clean |
| Slew and capacitance | library limits | met | met | met |
| Static IR drop | at most 2% (the block's share of 3%) | 1.03% (1.20%) | 1.04% | 1.03% (1.20%) |
| Own checks: reset X-check, scan shift, targets | all pass | 86/86, 16/16, 6/6 | 86/86, 16/16, 6/6 | 86/86, 16/16, 6/6 |

Paths through the register-file macro are estimates, because the macro has a typical timing view only. The drop is computed at the workload's macro power from that view, 7.2 mW a macro, where the plan assumed 3 mW; the power figures include 114.8 mW of macro power from the same view. Sign-off's DRC deck ran on 56 of the die's 280 windows, and does not judge the markers in rules that stock blocks also break (see Open items).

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
| ECO 1, writeback hold | When a message pair has lost a core's write port three times running, `coreN_wb_hold` holds that core's writeback and wait for one cycle, so that the pair is written; reads that meet the held requests return not-ready. Design review rows 16 and 17 are closed | 32 flops, 237 gates and 31 hold cells in the ECO strips beside each core's write arbiter, each core's new flops in that core's scan chain; 998 pins judged (new pins, scan links and the existing registers of 23 loaded clock leaves), every one raised to 12 ps, 421 left under the 22 ps margin by the cap of 300 cells (25 cells on the change's own pins, 6 on loaded leaves' pins, 21 of its gates made slower); 1,046 nets routed again, 767 with changed wires (750 listed, 17 not: trace-nets); the route stopped with DRT-1231 after 19 minutes and its retry ended after 19 more with 42 violations. Since commit 4395e6c `eco_route` routes the named nets again and fails when violations remain: in three more attempts the same 42 stayed on the same 40 nets, and `make eco1` now stops with "detailed routing did not finish in 4 attempts" | `runs/flow-15-release.rst`, `runs/eco-hold-steps.rst`, `runs/flow-14-release.rst` |
| ECO 2, stall status | `STALL[0]` at AHB address 0x04 records a not-ready read since the last clear | 10 flops, 29 gates and 46 hold cells at the west end (28 of them on existing registers of the clock leaves that the new flops join; 18 on the change's own pins, 6 of its gates made slower), four core-clock flops spliced into scan chain 0 and six fabric-clock flops into chain 15; none of its 66 judged pins under 22 ps; 268 nets routed again, 186 nets with changed wires (180 of them listed, 6 not: trace-nets), 0 violations after the fourth pass, 18 minutes on 6 threads | `runs/flow-15-release.rst`, `runs/eco-hold-steps.rst`, `runs/eco2-03-loaded-leaves.rst` |

## Building and testing

The project needs these tools on the PATH: the `signoff` sign-off command, OpenROAD-flow-scripts (`$FLOW_HOME`, platform asap7), OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus Verilog and `patch`. `make model` also needs rumur, which it installs from Debian when missing.

| Command | What it does |
|---|---|
| `make ci` | The test command, and what `.ci/run` calls: `make test`, the lock, design and bench groups of both late changes (`make eco1-ci`, `eco2-ci`), the flow through global placement with its constraint, macro and supply checks, the floorplan and scan check (46% within 3 points) with its bad inputs, the offset list's and the router-report check's bad inputs, and `signoff run --early` on the placed database. It takes about 20 minutes on 6 cores. It leaves the layout, the late changes' layouts and the full sign-off of every revision to `make signoff`. |
| `make test` | `signoff run signoff/ackee_mdp.toml --only lock,design,bench,coverage,mutants` |
| `make synth`, `floorplan`, `global_place`, `place`, `cts`, `route`, `final`, `fix1`, `fix` | The implementation flow, stage by stage. A stage is redone when the content of its inputs changes. `fix1` reads sign-off's extraction of the final database, repairs any slew or capacitance miss at the library limits with a 5% margin and any hold under 12 ps to 12 ps, and routes the changed nets again; `fix` does the same once more on `fix1`'s result, for what that route took. A round with nothing to repair takes its input over unchanged. The route stage fails when the router's final report holds any violation, and a fix round when `eco_route` still has violations after four attempts. |
| `make eco1`, `eco2` | The late changes laid out by script on the base database (`build/flow/fix.odb`) into `build/ecoN/`. `eco1-placed` stops before routing. |
| `make -j2 signoff` | Every stage to GDS and both late changes, then for each revision its views, the whole sign-off and the project's own checks. `signoff-base`, `signoff-eco1` and `signoff-eco2` run one revision. `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`. With `-j2` the base's sign-off runs beside ECO 1's layout, and ECO 1's beside ECO 2's. flow-14 ran it for release 1.1 in 2 hours 7 minutes on a quiet 15-core machine. In flow-15 (stage by stage) the base took about 1 hour 20 minutes on 8 threads (router passes of 25, 13 and 12 minutes), ECO 2's layout about 20 minutes on 6 and ECO 1's about 45 minutes (a detailed route stopped by DRT-1231 after 19 minutes, then a retry of 19), each sign-off 10 to 20 minutes. A detailed route takes about 20 GB: on a 47 GB machine run no more than two at once, with nothing else large beside them. |
| `make xcheck`, `scan-shift`, `check-targets` | The project's own checks: four-state reset simulation, scan shift through every chain, and the targets that the sign-off command does not measure. |
| `make views`, `check-views`, `views-commit` (`REVISION=base`, `eco1` or `eco2`) | The hand-off views of a revision in `build/views/REVISION`, their checks, and the copy of the small ones (LEF, Liberty, SDC) into `views/REVISION`, which the sign-off compares with the built ones. |
| `make trace-nets TRACE_REVISION=eco1` (`eco2`, `fix1`, `fix`) | The nets whose wires changed between a database and the one edited from it, against the nets that `eco_route` routed. |
| `make flow-hold-STAGE` | The endpoints under 30 ps of hold at FF on a stage's database, by class (`HOLD_SPEF` for an extraction). |
| `make rc-correlation`, `area-breakdown` | The flow's parasitics against the sign-off extraction, and the added cell area by class. |
| `make check-offsets`, `offsets-commit` | The comparison of the committed offset list (`signoff/ackee_mdp.offsets.toml`) with the one that the clock tree step wrote, and the copy of the built list into `signoff/`. `check-offsets-case` must see the comparison fail on a list with a register left out. |
| `make route-drc-cases` | The router-report check on a report with violations, a missing report and an empty one. |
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

- **Layout of the current RTL** (release 1.3). flow-16 stopped in the base's second fix round with 4 router violations after four attempts (`net10297` against VSS on M3 near the top edge at x 126.7 um, and an M2 short at 131.1, 65.8 um), and its clock tree stage had broken the netlist through the scan reorder (fixed in the script, not yet laid out). The base, ECO 1 and ECO 2 of the current RTL have no layout, views or sign-off. Sign-off of flow-16's first fix round also read a clock-pin slew of 62.1 ps at TT on five pins of the `u_slice_3.u_staging.g_entry[0]` gated branch, against 60 ps, which no stage repairs.
- **Delivered SDC.** The constraint comments now describe the crossings as built, and the SDC views in `views/` are rebuilt from them only with the next released layout.

- **ECO 1's hold goal** (`signoff/pending`). ECO 1 has +4.9 ps of hold at FF against the 10 ps goal, at `u_slice_1.u_bank_1.u_macro` `raddr_in[5]`: the change took a load off `u_slice_1.u_read_1.addr_p2[6]`'s QN net, which made that path 11.5 ps faster, and its new flops on an advanced port leaf took `u_slice_6.u_read_0.addr_p1[5]` from +14.4 to +9.0 ps. The hold step judges neither kind of pin (it reads the base's extraction, in which that net keeps its old wire and the leaf has no wire to the new sinks), and its cap of 300 cells is spent: 269 on the function and 31 on the pins it judges. Two attempts were signed off or estimated (no floor: +1.7 ps estimated on four rewired D pins; a 12 ps floor: +4.9 ps at sign-off); a third, an allowance for the new sinks' leaf wire, would put 226 pins under the floor against those 31 cells and was not run.
- **ECO 1's routing.** ECO 1's database of flow-15 ended its route with 42 router violations (14 shorts, 13 of them on M2; 18 spacing and end-of-line; 10 recheck markers) and no error, and sign-off passed it: its routing check reads the database's connectivity and its DRC deck runs on sampled windows. `eco_route` now fails on a non-empty router report after routing the named nets again; on ECO 1 three more attempts left the same 42, so `make eco1`, and ECO 1's part of `make signoff`, fail at its layout. The committed views of ECO 1 and its figures in `runs/signoff.csv` are of the flow-15 database with those violations.
- **The one-piece release run.** Release 1.2 was built and signed off stage by stage in the main checkout (flow-15). `make -j2 signoff` from a fresh clone with an empty build folder has not been run for it (one start at commit 87bb350 was stopped after 25 minutes, when ECO 1's hold miss was found); `signoff run --release` passed on the base and on ECO 2 in the main checkout (release-05).
- **Clock targets missed.** The register insertion delay at SS is 417.8 ps against the specification's target of about 390 ps. The listed input-port registers stand 24.1 ps before the mean at SS and 12.5 ps at FF, where the specification derives about 36 and 27 ps, so 2,022 hold buffers remain on input ports. The macro clock pins now reach the macros 10.3 ps after the registers' mean at SS (13.3 ps before it in 1.1), and macro input pins took 504 hold buffers (87 in 1.1). The design review's rows 18 to 26 give what each of these leaves open.
- **Port-register clock spread** is 47.3 ps at SS against the 53.3 ps window (33.8 ps in 1.1). It is set by one register, `g_enable_sync[1].u_sync.sync_out`, which stands alone in slot 0 and which the tree builder hangs one level above the leaves (1.1: at the end of a 30 um leaf wire). It is not one of the listed offsets.
- **Thin hold margins.** The base has +11.5 ps and ECO 2 +11.4 ps at FF over the 10 ps goal, and the cluster may find hold inside a block 4 to 6 ps worse when it times it flat (specification, Timing budget).
- **Static drop** fell from 1.20% to 1.03%; its worst point on the 1.2 base was not read.
- **DRC is sampled.** Sign-off ran the deck on 56 of the die's 280 windows of each revision, and it does not judge the markers there in rules that stock blocks also break. Sign-off's routing check reads the database's connectivity, not the router's report.
- **Estimates.** Paths through the register-file macro, the slow and fast `core_clk` insertion delays, the macro power and the drop rest on the macro's typical-only view. The timing models carry no OCV derate (see the integration notes).
- **ECO 1 contract.** The hold contract of ECO 1 waits on the core team's approval (integration notes).
