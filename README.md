# Ackee-MDP

Ackee-MDP is the register-file message delivery port of an RPC core cluster. It holds the register files of eight eight-thread RV32 cores and writes the arguments of incoming RPC messages from the NIC's 272-bit credit-based link straight into the a0-a7 registers of a waiting thread. It is one flat ASAP7 block with 16 two-port 128 x 64 register-file macros, about 50,000 cells, a 937.5 MHz core clock and a 400 MHz AHB-Lite slave.

![Routed block](runs/routed.png)

**Status: not signed off.** The block is routed, and the first full sign-off run on it passed 25 checks and failed four: the static IR drop, two DRC rules in the power grid, four scan outputs without a port buffer, and the figure record (signoff-01). Timing closes in both modes at every corner. Every miss stands in `signoff/pending`. Both late changes and the hand-off views are open.

**RTL freeze** is declared at commit a8dd7a9. The runs since then call for changes to the power grid and the scan stitching only.

## Targets and results

The function figures come from commit 3fec586, and the implementation figures from flow-06 (commit c62e3e1 with the route and final stages) and from the first full sign-off run on it, signoff-01. Each row names the run that gave it, and `runs/` holds the records.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained message rate | at least 834 per 1,000 cycles | 977 | signoff-01 (bench, workload run) |
| Operand read latency | at most 4 cycles | 4 | signoff-01 (bench, all runs) |
| All eight words readable after a beat | within 9 cycles | 5 | signoff-01 (bench, messages run) |
| Mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | signoff-01 |
| Coverage of lines and branches | 90% each | 100%, 100% | signoff-01 |
| Setup, func, SS 0.63 V 100 C with 5% OCV | 0 | +47.3 ps (TT +179.3, FF +250.7) | signoff-01 |
| Hold, func and shift | 0 | +0.7 ps at FF, +19.2 ps at SS | signoff-01 |
| Setup, shift | 0 | +766.7 ps at SS | signoff-01 |
| Port-register clock spread | 5% of the period (53 ps) | 17.7 ps (sign-off), 15.6 ps SS and 8.8 ps FF (own check) | signoff-01 |
| Cells | about 50,000 | 42,114 synthesized, 49,541 placed | signoff-01 |
| Utilization | 46% within 3 points | 46.0% placed, 49.1% on the final database (miss) | flow-05, `make check-targets` on signoff-01's database |
| Outline | 5:1 | core 345.0 x 69.1 um (23,847 um2), die 349.3 x 73.4 um (25,655 um2) | signoff-01 |
| SLVT share | at most 28% of cells | 0.3% | `make check-targets` on signoff-01's database |
| Global-route overflow | 0 | 0 (19.7% of resources used) | flow-06 |
| Router violations, LVS | 0, clean | 0, clean | signoff-01 |
| Static IR drop | at most 2% (the block's share of 3%) | 4.90% VDD, 5.00% VSS (miss) | signoff-01 |
| DRC | no marker beyond a stock block's | 17 M6.W.2 and 974 V6.S.1-2-3 markers in the grid (miss) | signoff-01 |
| Port buffers | every port | scan_out[0] to scan_out[3] have none (miss) | signoff-01 |
| Power on the workload | | 138.3 mW (macros 114.8 mW, an estimate from the typical-only macro view) | signoff-01 |

Paths through the register-file macro are estimates, because the macro has a typical timing view only.

## Building and testing

The project needs these tools on the PATH: the `signoff` sign-off command, OpenROAD-flow-scripts (`$FLOW_HOME`, platform asap7), OpenROAD, Yosys with `read_slang`, Verilator 5 and Icarus Verilog. `make model` also needs rumur, which it installs from Debian when missing.

| Command | What it does |
|---|---|
| `make ci` | The test command: `make test`, then the flow through global placement with its constraint, macro and supply checks, the floorplan and scan check, and `signoff run --early` on the placed database. This is what `.ci/run` calls. |
| `make test` | `signoff run signoff/ackee_mdp.toml --only lock,design,bench,coverage,mutants` |
| `make synth`, `floorplan`, `global_place`, `place`, `cts`, `route`, `final` | The implementation flow, stage by stage. A stage is redone when the content of its inputs changes. |
| `make xcheck`, `scan-shift`, `check-targets` | The project's own checks: four-state reset simulation, scan shift through every chain, and the targets that the sign-off command does not measure. |
| `make model` | The two Murphi protocol models (outside CI, about 3 minutes). |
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
| `doc/` | Specification, interface, design review, integration notes and protocol model notes |
| `runs/` | The run table, a record of each run that decided something, and the layout picture |

## Open items

- The four sign-off misses and the utilization miss in `signoff/pending`. flow-07 routed the reworked grid cleanly (+28.7 ps setup, +5.3 ps hold, the flow's own drop estimate 2.0%), but was not signed off. The later fixes to the grid's via stacks and to the stitching (an output buffer on every scan output) have not been routed or signed off.
- Both late changes (writeback hold, stall status) and the hand-off views.
- On the final database of signoff-01 the project's own checks gave: four-state reset simulation 86 of 86 (RTL and final netlist), scan shift 16 of 16 chains, target check 5 of 6. The miss is the utilization, 49.1% against 46% within 3 points, and it stands in `signoff/pending`.
