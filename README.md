# Ackee-MDP

Ackee-MDP is the register-file message delivery port of an RPC core cluster. It holds the register files of eight eight-thread RV32 cores and writes the arguments of incoming RPC messages from the NIC's 272-bit credit-based link straight into the a0-a7 registers of a waiting thread. It is one flat ASAP7 block with 16 two-port 128 x 64 register-file macros, about 50,000 cells, a 937.5 MHz core clock and a 400 MHz AHB-Lite slave.

![Placed block](runs/placed.png)

**Status: not signed off.** The block has been taken through placement and the clock tree, and its bench, coverage and mutant checks pass, as do gate-level simulation, equivalence, structure and crossing checks on the netlist after the clock tree. Routing, GDS and the full sign-off run are open, and so are both late changes.

## Targets and results

The function figures come from commit 3fec586 and the implementation figures from the flow-04 run at commit c62e3e1. Each row names the run that gave it, and `runs/` holds the records.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained message rate | at least 834 per 1,000 cycles | 977 | `signoff --only bench`, workload run |
| Operand read latency | at most 4 cycles | 4 | `signoff --only bench`, all runs |
| All eight words readable after a beat | within 9 cycles | 5 | `signoff --only bench`, messages run |
| Mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | `signoff --only mutants` |
| Coverage of lines and branches | 90% each | 100%, 100% | `signoff --only coverage` |
| Setup at SS, 0.63 V, 100 C, 5% OCV | WNS 0 (trial mark -53 ps) | +48.8 ps placed, +27.4 ps after the clock tree (placement parasitics) | flow-02, flow-04 |
| Cells | about 50,000 | 42,111 synthesized, 48,952 after the clock tree and hold repair | flow-04 |
| Utilization | 46% | 46.0% placed, core 345.0 x 69.1 um | floorplan check on the placed database |
| SLVT share | at most 28% of cells | 0.4% (180 cells) | flow-04 |
| Global-route overflow | 0 | 0 (19.9% of resources used) | flow-04 |
| Hold at FF | 0 | +9.9 ps after the clock tree (placement parasitics) | flow-04 |
| Port-register clock spread | 53 ps | 11.5 ps between tap means at SS | flow-04 |
| Gate-level simulation, equivalence with synthesis and RTL, structure, crossings | pass | pass on the netlist after the clock tree | `signoff --only gatesim,equiv,rtl,structure,crossings` on flow-04's database |
| Static IR drop | at most 2% (the block's share of 3%) | not run | |
| DRC, LVS, antennas | clean | not run | |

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

- Routing, GDS and the full sign-off run in both modes, with extracted parasitics.
- The testbench replays five of the six cases that the protocol models produced (see the protocol model notes). A beat sent in the very cycle of its credit pulse is not replayed, because the random dispatcher never sends one.
- Both late changes (writeback hold, stall status) and the hand-off views.
