# Ackee-MDP

Ackee-MDP is the register-file message delivery port of an RPC core cluster. It holds the register files of eight eight-thread RV32 cores and writes the arguments of incoming RPC messages from the NIC's 272-bit credit-based link straight into the a0-a7 registers of a waiting thread. It is one flat ASAP7 block with 16 two-port 128 x 64 register-file macros, about 50,000 cells, a 937.5 MHz core clock and a 400 MHz AHB-Lite slave.

![Routed block](runs/routed.png)

**Status: signed off (signoff-04, SIGNOFF PASS).** flow-09 built the block from commit fd50337, the fix stage of commit 5b93527 took its final database over unchanged, and the whole sign-off passed on that database in both modes at every corner. One target that the sign-off command does not measure is missed: the final utilization is 49.1% against the plan's 46% within 3 points, and it stands in `signoff/pending`. Both late changes exist as RTL and testbench patches with their own sign-off configurations, but their layout scripts are not written yet. The hand-off views are built by `make views` and checked, and are not committed.

**RTL freeze** is declared at commit a8dd7a9. The runs since then changed the power grid, the scan stitching and the flow's last stage only.

## Targets and results

The function figures and every implementation figure come from flow-09 (commit fd50337, with the fix stage of commit 5b93527) and the sign-off runs on its database, signoff-03 and signoff-04. Each row names the run that gave it, and `runs/` holds the records.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained message rate | at least 834 per 1,000 cycles | 977 | signoff-04 (bench, workload run) |
| Operand read latency | at most 4 cycles | 4 | signoff-04 (bench, all runs) |
| All eight words readable after a beat | within 9 cycles | 5 | signoff-04 (bench, messages run) |
| Mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | signoff-04 |
| Coverage of lines and branches | 90% each | 100%, 100% | signoff-04 |
| Setup, func, SS 0.63 V 100 C with 5% OCV | 0 | +46.4 ps (TT +157.4, FF +213.7) | signoff-04 |
| Hold, func and shift | 0 | +6.4 ps at FF, +15.0 ps at TT, +24.7 ps at SS | signoff-04 |
| Setup, shift | 0 | +750.2 ps at SS | signoff-04 |
| Port-register clock spread | 5% of the period (53 ps) | 21.2 ps (sign-off), 15.9 ps SS and 9.1 ps FF (own check) | signoff-04, `make check-targets` |
| Cells | about 50,000 | 42,114 synthesized, 49,492 placed | signoff-04 |
| Utilization | 46% within 3 points | 49.1% on the final database (miss) | `make check-targets` on flow-09 |
| Outline | 5:1 | core 345.0 x 69.1 um (23,847 um2), die 349.3 x 73.4 um (25,655 um2) | signoff-04 |
| SLVT share | at most 28% of cells | 0.3% | `make check-targets` on flow-09 |
| Global-route overflow | 0 | 0 (19.9% of resources used) | flow-09 |
| Router violations, DRC, LVS | 0, no marker, clean | 0, no marker, clean | signoff-04 |
| Slew and capacitance | library limits | met | signoff-04 |
| Static IR drop | at most 2% (the block's share of 3%) | 1.15% VDD, 1.14% VSS | signoff-04 |
| Power on the workload | | 138.3 mW (macros 114.8 mW, an estimate from the typical-only macro view) | signoff-04 |

Paths through the register-file macro are estimates, because the macro has a typical timing view only. The drop is computed at the workload's macro power from that view, 7.2 mW a macro, where the plan assumed 3 mW.

## Building and testing

The project needs these tools on the PATH: the `signoff` sign-off command, OpenROAD-flow-scripts (`$FLOW_HOME`, platform asap7), OpenROAD, Yosys with `read_slang`, Verilator 5 and Icarus Verilog. `make model` also needs rumur, which it installs from Debian when missing.

| Command | What it does |
|---|---|
| `make ci` | The test command: `make test`, then the flow through global placement with its constraint, macro and supply checks, the floorplan and scan check, and `signoff run --early` on the placed database. This is what `.ci/run` calls. |
| `make test` | `signoff run signoff/ackee_mdp.toml --only lock,design,bench,coverage,mutants` |
| `make synth`, `floorplan`, `global_place`, `place`, `cts`, `route`, `final`, `fix` | The implementation flow, stage by stage. A stage is redone when the content of its inputs changes. `fix` repairs the last slew and capacitance misses with the sign-off parasitics, or takes a clean final database over unchanged. |
| `make xcheck`, `scan-shift`, `check-targets` | The project's own checks: four-state reset simulation, scan shift through every chain, and the targets that the sign-off command does not measure. |
| `make model` | The two Murphi protocol models (outside CI, about 3 minutes). |
| `make views`, `check-views` | The hand-off views (GDS, LEF, Liberty and SPEF at slow, typical and fast, netlists, SDC by mode) of the fixed database in `build/views`, and their checks. |
| `make flow-picture-STAGE`, `flow-congestion-STAGE` | The layout picture and the global-route congestion map of a stage's database. |
| `make eco1-test`, `eco2-test` | The late changes' RTL and testbench patches applied to a copy, and the function groups of their own sign-off configurations. |
| `make signoff` | Every stage to GDS, then the whole sign-off and the project's own checks. It takes hours. |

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

- Utilization is 49.1% on the final database against the plan's 46% within 3 points. The outline was derived from the synthesized area at 46%, and the clock tree, hold and repair buffers added 833 um2.
- The fix stage has not yet routed a repair. On flow-08 it repaired the one slew miss with five buffers, and detailed routing then stopped with DRT-1231 on a pin that the repair did not touch (fix-01). flow-09 needed no repair.
- The late changes have RTL and testbench patches that pass their function groups (lines and branches 100%, mutants 30 of 30 each), but no layout scripts. The ECO 1 patch adds about 279 cells by a quick synthesis, close to the 300 allowed. Two ECO 1 cases are open in the design review: a held wait with a read of the same thread returns the old argument as ready, and a read of x0 can return not-ready in a hold cycle.
- The hand-off views are built from flow-09's database and pass `make check-views` (28 of 28), but are not committed yet, so the sign-off's check of committed views does not run.
- Hold at the fast corner is +6.4 ps, a thin margin for the cluster's own timing of the block's ports.
- On the final database of flow-09 the project's own checks gave: four-state reset simulation 86 of 86 (RTL and final netlist), scan shift 16 of 16 chains, target check 5 of 6 (the utilization).
