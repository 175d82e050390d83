# Barrow-CP

Barrow-CP is the command-list chaining engine of one compute front end of a GPU. It prefetches command buffers
from L2 into eight staging rings, holds the indirect dispatch arguments and predicates that kernels write, waits on
fences that count those writes, and sends patched 64-byte dispatch descriptors to the workgroup dispatcher. It is
one flat block, `barrow_cp`, in ASAP7 at 850 MHz at the slow corner (SS, 0.63 V, 100 C), with ten SRAM macros, full
scan and memory BIST through an IEEE 1149.1 TAP.

![Routed design](runs/routed.png)

The picture shows the routed design of run 11 of the Barrow-CP Run Record (final stage, whose wires the ECO keeps):
eight staging rings in facing pairs on the north and south edges, the two argument banks on the north edge to the
east, and the lanes, fences and dispatch logic in the middle band.

**Status: not signed off; one item open.** Run 11 (Run Record, section 2.10) is the frozen RTL built from an empty
build folder by `make signoff` at twelve flow threads in about 3 h 10 min. Setup and hold are met in every mode at
SS, TT and FF (setup +5.1 ps at SS, hold +10.3 ps at FF), every port register lies within 58.8 ps of its clock's
mean, and `electrical`, `sdc`, `constrained`, routing, DRC, LVS, IR drop and every own script pass, `idle_power`
included. The ECO needed eleven flavor swaps and no reroute. The open item is `clocks`: clock-pin slew at TT reaches
87.9 ps on `fetch_addr[43]_reg/CLK`, with 23 of 11,828 pins over 60 ps. The first sign-off run gave SIGNOFF FAIL
only because the pending row of `slack` had nothing left under it; the row was removed and the sign-off command was
run again on the same build: SIGNOFF OPEN, 28 checks passed, `clocks` open, nothing failed.

The next table compares runs 9 to 11 by class, each from its sign-off run of the ECO stage.

| Class | Run 9 | Run 10 | Run 11 |
|---|---|---|---|
| Setup, all modes, at SS | met (+7.0 ps) | met (+6.7 ps) | met (+5.1 ps) |
| Hold `func`, `bist`, `tap` at FF | met (+5.7 ps) | -5.8 ps, 37 port paths | met (+10.3 ps) |
| Hold `shift`, `capture` at FF | -17.8 ps, one endpoint | -5.8 ps, 37 port paths | met (+10.3 ps) |
| Port registers off the core_clk mean (limit 58.8 ps) | 17 over, worst 106 ps | none over | none over |
| Clock-pin slew at TT (limit 60 ps) | 171.5 ps, 64 pins over | 205.7 ps, 47 pins over | 87.9 ps, 23 pins over |
| `sdc` | 3 items (`scan_out` budget) | pass | pass |
| Router violations, DRC, LVS | 0, pass, pass | 0, pass, pass | 0, pass, pass |
| `idle_power` | pass (7.0%) | failed (OpenSTA dump reader) | pass (6.9%) |

## RTL freeze

The RTL is frozen at commit 2ec433d. The outline measured on that netlist is fixed: a die of 265.302 x 176.850 um
(46,919 um2, 1.5:1), a core of 260.982 x 172.530 um, and 53.9% starting utilization (9,004.7 um2 of synthesized
standard cells and 15,257.8 um2 of macros). Any later RTL change gives its reason (a report, a review or a failing
test) in its commit. CI measures coverage on every run.

## Targets and results

The table gives each target of the specification against the figure measured so far, with the run that gave it.
Figures come from the sign-off run of run 11 (frozen RTL, flow of commit 515f466 from global route on and of commit
0cd51b6 before it, the ECO stage judged) unless noted. Figures that include an SRAM arc rest on a typical-only model
and are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, `func`, `bist`, `tap` | WNS >= 0 at SS, routed | +5.1 ps at SS, +172.8 ps at TT, +232.2 ps at FF | run 11, `slack` |
| Setup, `shift`, `capture` (10 ns) | WNS >= 0 at SS | +128.7 ps at SS | run 11, `slack` |
| Hold, `func`, `bist`, `tap` | >= 0 at SS and FF, 8 ps uncertainty | +10.3 ps at FF, +27.2 ps at TT, +39.7 ps at SS | run 11, `slack` |
| Hold, `shift`, `capture` | >= 0 at SS and FF | +10.3 ps at FF, +27.2 ps at TT, +39.7 ps at SS | run 11, `slack` |
| Slew, capacitance, fanout | Liberty and SDC limits | met at every corner | run 11, `electrical` |
| Clock slew and port-register skew | 60 ps at TT; within 5% of the period of the mean | 87.9 ps at TT on `fetch_addr[43]_reg/CLK`, 23 of 11,828 clock pins over (open); every port register within 58.8 ps of its mean in every mode and corner | run 11, `clocks` |
| Port budgets (fill 640, argw 590, disp 470 ps, reg 4 ns, TAP 18 ns, scan 4.5 ns) | as stated | met for every pin the specification budgets; `scan_out` is held at 0 by `scan_mode` outside shift and capture | run 11, `sdc`, `constrained` |
| Sustained dispatch rate | >= 500 per 1,000 cycles | 500 | bench `test=workload` |
| Fence loop | argument read <= 5 cycles after the last write | read in cycle 3; cycle-5 probe passes | bench `test=fence`, `make model` |
| Outline | 1.5:1 at 54% starting utilization | 265.302 x 176.850 um die (46,919 um2), 53.9% at floorplan | run 11, `check_outline` |
| Pin sides | fill, fetch, argw north; disp east; rest south | all on their sides (466 north, 259 east, 127 south) | run 11, `check_outline` |
| Signal layers | M1 to M7, M8 and M9 for power | signals on M2 to M7 (942 mm of wire), no router violation; `routing` passes | run 11, `routing` |
| Scan chains | 16, lengths within one flop, lockups at clock changes | 738 to 739 flops, 2 lockup latches, traced on the routed database | run 11, `check_chains_routed` |
| Shift on the final netlist | every chain | 16 chains pass, 803 cycles at 10 ns | run 11, `shift_sim_final` |
| BIST on the final netlist | pass | bench passes on the final netlist, BIST run included (24 of 24 gate-level runs) | run 11, `gatesim` |
| Memory BIST | March C- on all ten macros through the TAP | every macro passes on RTL and on the final netlist; a single faulty macro shows its own fail bit only | bench `test=bist`, `test=bist_fault`, `gatesim` |
| Idle power | <= 15% of the workload's standard-cell power | 6.9% (1.230 mW against 17.757 mW, TT, extracted parasitics) | run 11, `idle_power` |
| Gated flops | >= 90% | 98.3% (11,623 of 11,826) | run 11, `idle_power` |
| SLVT share | <= 35% of cells | 0% (3,181 LVT of 73,231 cells) | run 11, `check_cells` |
| Hold buffers | < 8% of cell area | 7.22% (7,636 cells, 770.0 um2) | run 11, `check_cells` |
| Static IR drop | <= 2.4% at the workload's power (3% at 1.25 times) | 1.71% (12.0 mV) at 54.0 mW (macros at 3 mW each) | run 11, `power`, `ir` |
| DRC | kit deck, no class beyond a stock block's | none beyond a stock block's | run 11, `drc` |
| LVS | every pin on its net | passes (the kit has no LVS deck: metal and vias traced to the cells' pins) | run 11, `lvs` |
| Equivalence and crossings | proved; every crossing listed | final netlist equal to the synthesized one and to the RTL (scan pins at 0); 22 of 22 crossing items | run 11, `equiv`, `rtl`, `crossings` |
| Coverage | 90% of lines and branches | passes (3 of 3 items); run 9: 99.9% lines, 99.8% branches | run 11, `coverage` |
| Mutants | 85% of 30, 70% of 20 in control logic | pass; one survivor, a lane's busy term with `line_valid_q` stuck at 1 (no bench check yet sees that an idle lane's gate stays open) | run 11, `mutants` |
| Size | about 50,000 instances | 61,543 synthesized cells; 73,231 after routing | run 11 |

## Using the repository

The test command is `make ci`, which `.ci/run` calls. It runs `signoff run --only lock,design,bench,mutants` and
`--only lock,design,coverage`, the flow through placement with its checks (unconstrained endpoints, constraints that
match nothing, illegal macros, unconnected supplies), `signoff run --early` on the placed database, the floorplan and
scan-target check, the four-state reset check, the lane clock-gate hold proof with its bad inputs, the idle-power dump cut on small dumps of its own (`make idle_power_cut_cases`), and the idle clock-gate test with its mutated copies (`make idle_gates_cases`). The checks run side by side: the bench, mutants and coverage
beside the flow to placement (eight flow threads), and then every check of the placed database at once. It took 20 min 6 s on a clean clone at commit d1c5629
(23 min 15 s at commit 515f466, while the machine also ran the global-route repair of run 11). The aim of 20 minutes is not met: placement is the long
pole, and most of it is the resizer inside timing-driven global placement, which runs on one core.

| Command | What it does |
|---|---|
| `make ci` | The continuous-integration checks above |
| `make bench`, `make coverage` | The testbench on the RTL, and its coverage, through `signoff` |
| `make synth floorplan pdn place` | Flow stages into `build/flow/` |
| `make scan check_chains shift_sim` | Scan stitching, chain check, shift simulation on the stitched netlist |
| `make cts grt route final eco` | Clock tree, routing, final database and GDS, timing ECO |
| `make views` | Hand-off views (LEF, Liberty per corner, netlist, SPEF, SDC, GDS) |
| `make handoff` | The hand-off set of the judged stage in `build/flow/handoff/`, with its manifest; `make handoff_cases` for the chain-order writer's bad inputs |
| `make signoff` | Everything to the hand-off, the whole sign-off and the own scripts (`SIGNOFF_STAGE=9_final` judges the final stage without the ECO) |
| `make check_chains_routed check_cells check_outline` | Own layout checks on the routed database, with `make layout_cases` for their bad inputs |
| `make shift_sim_final fourstate_final idle_power` | Own simulations on the final netlist, with `make sims_cases` for their bad inputs |
| `make bump_feeds` | Bump feed points for the power check, written to `signoff/barrow_cp.feeds.toml` |
| `make model` | Murphi model checks of the fill and fence protocols (outside CI) |
| `make fourstate` | Four-state reset check of the RTL in Icarus |
| `make lane_hold_proof lane_hold_cases` | SymbiYosys proof that a lane's registers hold whenever its clock gate is closed, and its three bad inputs |
| `make idle_gates_cases` | Every clock gate closed in the bench's idle window on the RTL; the surviving busy mutant and two other bad inputs must fail |
| `make cases` | Regenerate the bench cases from the reference model |

A stage is redone when the content of its inputs changes. `build/` holds every result and can be a link to a cache
folder.

`make handoff` collects the hand-off set of the judged stage (`SIGNOFF_STAGE`) in `build/flow/handoff/`: the GDS, the
scan-inserted netlist, the chain order traced on the routed database (its format is in the Barrow-CP Integration
Notes, section 1.1), the SDC of each of the five modes as written from it, the LEF, the Liberty models at SS, TT and
FF, and the SPEF, which is one extraction for every corner. `MANIFEST.txt` gives each file with the command and
stage that made it, its size and its SHA-256. The target builds no stage and no view, and it fails when the views do
not come from the judged stage. `make signoff` runs it last and counts it as one more item.

## Tools

The project needs these installed tools: `signoff` (the sign-off command, which judges everything that the project
builds), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME/platforms/asap7`, Python 3, SymbiYosys with ABC and Yices for the lane hold proof, and for `make model` the Debian package `rumur`.

## Documents

The documents are in `doc/`: the specification (Barrow-CP Command-List Chaining Engine), the Barrow-CP Interface
Specification, which gives what the ports and registers show, the Barrow-CP Integration Notes and the Barrow-CP
Design Review. Runs are recorded in the Barrow-CP Run Record in `runs/`.
