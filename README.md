# Barrow-CP

Barrow-CP is the command-list chaining engine of one compute front end of a GPU. It prefetches command buffers
from L2 into eight staging rings, holds the indirect dispatch arguments and predicates that kernels write, waits on
fences that count those writes, and sends patched 64-byte dispatch descriptors to the workgroup dispatcher. It is
one flat block, `barrow_cp`, in ASAP7 at 850 MHz at the slow corner (SS, 0.63 V, 100 C), with ten SRAM macros, full
scan and memory BIST through an IEEE 1149.1 TAP.

![Routed design](runs/routed.png)

The picture shows the routed design of run 8 of the Barrow-CP Run Record (final stage, before the ECO): eight staging rings in facing pairs on the
north and south edges, the two argument banks on the north edge to the east, and the lanes, fences and dispatch
logic in the middle band.

**Status: not signed off.** The last sign-off is that of run 8, which took the frozen RTL from an empty build folder
through a clean detailed route (no router violation) to GDS; `make signoff SIGNOFF_STAGE=9_final` judged its final
stage, since its ECO was stopped. On that stage routing, DRC and LVS pass, and the misses in slack, electrical,
clocks and sdc stand in `signoff/pending` with their figures. Every own script passes on its final netlist.

Run 9 (Run Record, section 2.8) takes up those four classes before routing: the clock tree is corrected at global
route so that the port registers sit at the mean, slow clock nets are split, and hold is repaired under the flow,
shift and capture constraints with margins taken from runs 7 and 8. It was judged at global route, where one of 757
port registers is still over the limit; it has not been routed yet, so the targets table below still gives run 8.
The next table compares the two runs by class. Run 9's figures are on global-route parasitics, under each mode's
own constraints, and are not sign-off figures.

| Class | Run 8, routed, sign-off | Run 9, global route |
|---|---|---|
| Port registers off the core_clk mean (limit 58.8 ps) | 267 of 757 over at SS, worst +107 ps | 1 of 757 over, `u_reset_core.rst_q_reg` +83.7 ps at SS |
| Setup `func`, `tap` / `bist` at SS | -24.8 ps / -24.8 ps | +7.1 ps / -16.4 ps |
| Hold `func`, `bist`, `tap` at FF | -16.3 ps | -0.1 ps / +20.0 ps / -0.1 ps |
| Hold `shift`, `capture` at FF | -83.8 ps | -13.6 ps (`rst_core_n` into its synchronizer) |
| Hold buffers | 4.21% of cell area | 6.33% of cell area |
| Global-route overflow | 0 | 0 |

## RTL freeze

The RTL is frozen at commit 2ec433d. The outline measured on that netlist is fixed: a die of 265.302 x 176.850 um
(46,919 um2, 1.5:1), a core of 260.982 x 172.530 um, and 53.9% starting utilization (9,004.7 um2 of synthesized
standard cells and 15,257.8 um2 of macros). Any later RTL change gives its reason (a report, a review or a failing
test) in its commit. CI measures coverage on every run.

## Targets and results

The table gives each target of the specification against the figure measured so far, with the run that gave it.
Figures come from the sign-off run of run 8 (design, constraints and flow of commit 73610eb; final stage, no ECO) unless noted. Figures that include
an SRAM arc rest on a typical-only model and are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, `func`, `bist`, `tap` | WNS >= 0 at SS, routed | -24.8 ps at SS, 29 endpoints, -233 ps in all (fill-tag compare into `u_fetch.fill_tag_error_q`); +166.8 ps at TT, +222.6 ps at FF | run 8, `slack` |
| Setup, `shift`, `capture` (10 ns) | WNS >= 0 at SS | +138.2 ps at SS | run 8, `slack` |
| Hold, `func`, `bist`, `tap` | >= 0 at SS and FF, 8 ps uncertainty | -16.3 ps at FF (84 endpoints in `func` and `tap`, 61 in `bist`, from the `fill_tag` ports); +18.5 ps at SS | run 8, `slack` |
| Hold, `shift`, `capture` | >= 0 at SS and FF | -88.3 ps at SS, -86.8 ps at TT, -83.8 ps at FF (`rst_core_n` into its synchronizer; 7 endpoints at SS, 100 at FF) | run 8, `slack` |
| Slew, capacitance, fanout | Liberty and SDC limits | 24 pins over the 0.32 ns slew limit at SS (worst 0.468 ns), 3 at TT and FF; capacitance met | run 8, `electrical` |
| Clock slew and port-register skew | 60 ps at TT; within 5% of the period of the mean | 122.7 ps on 50 of 11,828 clock pins; core_clk port registers up to 107 ps from the mean at SS (267 of 757) | run 8, `clocks` |
| Port budgets (fill 640, argw 590, disp 470 ps, reg 4 ns, TAP 18 ns, scan 4.5 ns) | as stated | met for every pin the specification budgets; `scan_in` and `scan_out` carry a 470 ps budget in `func`, `bist` and `tap`, where the specification gives them none | run 8, `sdc`, `constrained` |
| Sustained dispatch rate | >= 500 per 1,000 cycles | 500 | bench `test=workload` |
| Fence loop | argument read <= 5 cycles after the last write | read in cycle 3; cycle-5 probe passes | bench `test=fence`, `make model` |
| Outline | 1.5:1 at 54% starting utilization | 265.302 x 176.850 um die (46,919 um2), 53.9% at floorplan, 56.8% routed | run 8, `check_outline` |
| Pin sides | fill, fetch, argw north; disp east; rest south | all on their sides (466 north, 259 east, 127 south) | run 8, `check_outline` |
| Signal layers | M1 to M7, M8 and M9 for power | signals on M2 to M7 (949 mm of wire), no router violation; `routing` passes | run 8, `routing` |
| Scan chains | 16, lengths within one flop, lockups at clock changes | 738 to 739 flops, 2 lockup latches, traced on the routed database | run 8, `check_chains_routed` |
| Shift on the final netlist | every chain | 16 chains pass, 803 cycles at 10 ns | run 8, `shift_sim_final` |
| BIST on the final netlist | pass | bench passes on the final netlist, BIST run included (24 of 24 gate-level runs) | run 8, `gatesim` |
| Memory BIST | March C- on all ten macros through the TAP | every macro passes on RTL and on the final netlist | bench `test=bist`, `gatesim` |
| Idle power | <= 15% of the workload's standard-cell power | 6.8% (1.203 mW against 17.590 mW, TT, extracted parasitics) | run 8, `idle_power` |
| Gated flops | >= 90% | 98.3% (11,623 of 11,826) | run 8, `idle_power` |
| SLVT share | <= 35% of cells | 0% (2,591 LVT of 69,434 cells) | run 8, `check_cells` |
| Hold buffers | < 8% of cell area | 4.21% (4,317 cells, 433.7 um2) | run 8, `check_cells` |
| Static IR drop | <= 2.4% at the workload's power (3% at 1.25 times) | 1.51% (10.6 mV) at 53.8 mW (macros at 3 mW each) | run 8, `power`, `ir` |
| DRC | kit deck, no class beyond a stock block's | none beyond a stock block's, on the 98 of 486 windows that the deck ran on | run 8, `drc` |
| LVS | every pin on its net | passes (the kit has no LVS deck: metal and vias traced to the cells' pins) | run 8, `lvs` |
| Equivalence and crossings | proved; every crossing listed | final netlist equal to the synthesized one and to the RTL; 22 of 22 crossing items | run 8, `equiv`, `rtl`, `crossings` |
| Coverage | 90% of lines and branches | 99.9% lines, 99.8% branches | run 8, `coverage` |
| Mutants | 85% of 30, 70% of 20 in control logic | 93.3% and 100%; two survivors listed in the Run Record | run 8, `mutants` |
| Size | about 50,000 instances | 61,310 synthesized cells, 54,757 without buffers; 69,434 after routing | run 8 |

## Using the repository

The test command is `make ci`, which `.ci/run` calls. It runs `signoff run --only lock,design,bench,mutants` and
`--only lock,design,coverage`, the flow through placement with its checks (unconstrained endpoints, constraints that
match nothing, illegal macros, unconnected supplies), `signoff run --early` on the placed database, the floorplan and
scan-target check, the four-state reset check, and the lane clock-gate hold proof with its bad inputs. The checks run side by side: the bench, mutants and coverage
beside the flow to placement (eight flow threads), and then every check of the placed database at once. It took 37 minutes on a clean clone at commit 8053906,
while the machine also ran a twelve-thread global route. The aim of 20 minutes is not met: placement is the long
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
