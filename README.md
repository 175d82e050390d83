# Barrow-CP

Barrow-CP is the command-list chaining engine of one compute front end of a GPU. It prefetches command buffers
from L2 into eight staging rings, holds the indirect dispatch arguments and predicates that kernels write, waits on
fences that count those writes, and sends patched 64-byte dispatch descriptors to the workgroup dispatcher. It is
one flat block, `barrow_cp`, in ASAP7 at 850 MHz at the slow corner (SS, 0.63 V, 100 C), with ten SRAM macros, full
scan and memory BIST through an IEEE 1149.1 TAP.

![Routed design](runs/routed.png)

The picture shows the routed design of run 12 of the Barrow-CP Run Record (final stage, whose wires the ECO keeps):
eight staging rings in facing pairs on the north and south edges, the two argument banks on the north edge to the
east, and the lanes, fences and dispatch logic in the middle band.

**Status: not signed off; two items open.** Run 12 (Run Record, section 2.11) is the frozen RTL built from an empty
build folder by `make signoff` at twelve flow threads. The sign-off command gives SIGNOFF OPEN: 27 checks passed,
`slack` and `routing` open, nothing failed. `clocks` passes for the first time: register clock pins see at most
54.3 ps at TT and every port register lies within 58.8 ps of its clock's mean. Setup is met in every mode at SS, TT
and FF (+5.1 ps at SS). Hold misses by 6.0 ps at FF on one scan endpoint in `func`, `shift` and `capture`
(`u_ring_q7.bist_active_reg` into `u_ring_q6.bist_active_reg/SI`), and the router left one M2 spacing violation at
ring macro 7. The ECO's hold buffers for that miss needed a route of the changed nets, which stopped three times
with DRT-1231, so the run was finished with `ECO_REROUTE=0` (flavor swaps only). `electrical`, `sdc`,
`constrained`, DRC, LVS, IR drop and every own script pass, `idle_power` included.

The next table compares runs 10 to 12 by class, each from its sign-off run of the ECO stage.

| Class | Run 10 | Run 11 | Run 12 |
|---|---|---|---|
| Setup, all modes, at SS | met (+6.7 ps) | met (+5.1 ps) | met (+5.1 ps) |
| Hold `func`, `bist`, `tap` at FF | -5.8 ps, 37 port paths | met (+10.3 ps) | `func` -6.0 ps, one scan endpoint; `bist`, `tap` met (+12.0 ps) |
| Hold `shift`, `capture` at FF | -5.8 ps, 37 port paths | met (+10.3 ps) | -6.0 ps, one scan endpoint |
| Port registers off the core_clk mean (limit 58.8 ps) | none over | none over | none over (worst 50.6 ps) |
| Clock-pin slew at TT (limit 60 ps) | 205.7 ps, 47 pins over | 87.9 ps, 23 pins over | met (54.3 ps) |
| `sdc` | pass | pass | pass |
| Router violations, DRC, LVS | 0, pass, pass | 0, pass, pass | 1 (M2 spacing at a macro), pass, pass |
| `idle_power` | failed (OpenSTA dump reader) | pass (6.9%) | pass (6.8%) |

## Release

No release has been tagged. Release 1.0 asks for SIGNOFF PASS from one clean run, or only misses that have stood
through repeated closure attempts; run 12 leaves two new ones, listed in `signoff/pending`: the 6.0 ps hold miss
(the ECO route that would place its buffers does not finish) and the one router violation. Run 12 writes the whole
hand-off set (`make handoff`, below) from its ECO stage, and every figure in the tables here is that run's.

## RTL freeze

The RTL is frozen at commit 2ec433d. The outline measured on that netlist is fixed: a die of 265.302 x 176.850 um
(46,919 um2, 1.5:1), a core of 260.982 x 172.530 um, and 53.9% starting utilization (9,004.7 um2 of synthesized
standard cells and 15,257.8 um2 of macros). Any later RTL change gives its reason (a report, a review or a failing
test) in its commit. CI measures coverage on every run.

## Targets and results

The table gives each target of the specification against the figure measured so far, with the run that gave it.
Figures come from the sign-off run of run 12 (frozen RTL, flow of commit 48434e4 to the final stage and of commit
c9c0759 for the ECO, which ran with `ECO_REROUTE=0`) unless noted. Figures that include an SRAM arc rest on a
typical-only model and are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, `func`, `bist`, `tap` | WNS >= 0 at SS, routed | +5.1 ps at SS, +166.0 ps at TT, +247.9 ps at FF | run 12, `slack` |
| Setup, `shift`, `capture` (10 ns) | WNS >= 0 at SS | +3,698 ps at SS | run 12, `slack` |
| Hold, `func`, `bist`, `tap` | >= 0 at SS and FF, 8 ps uncertainty | `func` -6.0 ps at FF on one scan endpoint (open), +12.6 ps at TT, +27.8 ps at SS; `bist`, `tap` +12.0 ps at FF | run 12, `slack` |
| Hold, `shift`, `capture` | >= 0 at SS and FF | -6.0 ps at FF on one scan endpoint (open), +12.6 ps at TT, +27.8 ps at SS | run 12, `slack` |
| Slew, capacitance, fanout | Liberty and SDC limits | met at every corner | run 12, `electrical` |
| Clock slew and port-register skew | 60 ps at TT; within 5% of the period of the mean | 54.3 ps at TT on `u_argstore.bank1_data_q[101]_reg/CLK`, 0 of 11,828 register clock pins over; every port register within 58.8 ps of its mean in every mode and corner (worst 50.6 ps) | run 12, `clocks` |
| Port budgets (fill 640, argw 590, disp 470 ps, reg 4 ns, TAP 18 ns, scan 4.5 ns) | as stated | met for every pin the specification budgets; `scan_out` is held at 0 by `scan_mode` outside shift and capture | run 12, `sdc`, `constrained` |
| Sustained dispatch rate | >= 500 per 1,000 cycles | 500 | bench `test=workload` |
| Fence loop | argument read <= 5 cycles after the last write | read in cycle 3; cycle-5 probe passes | bench `test=fence`, `make model` |
| Outline | 1.5:1 at 54% starting utilization | 265.302 x 176.850 um die (46,919 um2), 53.9% at floorplan | run 12, `check_outline` |
| Pin sides | fill, fetch, argw north; disp east; rest south | all on their sides (466 north, 259 east, 127 south) | run 12, `check_outline` |
| Signal layers | M1 to M7, M8 and M9 for power | signals on M2 to M7 (937.9 mm of wire); one M2 spacing violation at ring macro 7 left by the router (open) | run 12, `routing` |
| Scan chains | 16, lengths within one flop, lockups at clock changes | 738 to 739 flops, 2 lockup latches, traced on the routed database | run 12, `check_chains_routed` |
| Shift on the final netlist | every chain | 16 chains pass, 803 cycles at 10 ns | run 12, `shift_sim_final` |
| BIST on the final netlist | pass | bench passes on the final netlist, BIST run included (24 of 24 gate-level runs) | run 12, `gatesim` |
| Memory BIST | March C- on all ten macros through the TAP | every macro passes on RTL and on the final netlist; a single faulty macro shows its own fail bit only | bench `test=bist`, `test=bist_fault`, `gatesim` |
| Idle power | <= 15% of the workload's standard-cell power | 6.8% (1.197 mW against 17.619 mW, TT, extracted parasitics) | run 12, `idle_power` |
| Gated flops | >= 90% | 98.3% (11,623 of 11,826) | run 12, `idle_power` |
| SLVT share | <= 35% of cells | 0% (3,032 LVT of 72,853 cells) | run 12, `check_cells` |
| Hold buffers | < 8% of cell area | 6.94% (7,291 cells) | run 12, `check_cells` |
| Static IR drop | <= 2.4% at the workload's power (3% at 1.25 times) | 1.63% (11.4 mV) at 53.8 mW (macros at 3 mW each) | run 12, `power`, `ir` |
| DRC | kit deck, no class beyond a stock block's | none beyond a stock block's | run 12, `drc` |
| LVS | every pin on its net | passes (the kit has no LVS deck: metal and vias traced to the cells' pins) | run 12, `lvs` |
| Equivalence and crossings | proved; every crossing listed | final netlist equal to the synthesized one and to the RTL (scan pins at 0); 22 of 22 crossing items | run 12, `equiv`, `rtl`, `crossings` |
| Coverage | 90% of lines and branches | 99.9% of lines, 99.8% of branches | run 12, `coverage` |
| Mutants | 85% of 30, 70% of 20 in control logic | pass (96.7%, 100%); one survivor, a lane's busy term with `line_valid_q` stuck at 1, which the sign-off bench cannot see; `make idle_gates_cases` fails on it | run 12, `mutants` |
| Size | about 50,000 instances | 61,543 synthesized cells; 72,853 after routing | run 12 |

## Using the repository

The test command is `make ci`, which `.ci/run` calls. It runs `signoff run --only lock,design,bench,mutants` and
`--only lock,design,coverage`, the flow through placement with its checks (unconstrained endpoints, constraints that
match nothing, illegal macros, unconnected supplies), `signoff run --early` on the placed database, the floorplan and
scan-target check, the four-state reset check, the lane clock-gate hold proof with its bad inputs, the idle-power dump cut on small dumps of its own (`make idle_power_cut_cases`), and the idle clock-gate test with its mutated copies (`make idle_gates_cases`). The checks run side by side: the bench, mutants and coverage
beside the flow to placement (eight flow threads), and then every check of the placed database at once. It took 20 min 6 s on a clean clone at commit d1c5629 (30 min 48 s at commit 48434e4, run at low priority beside the ECO of run 12, every check passed)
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
