# Barrow-CP

Barrow-CP is the command-list chaining engine of one compute front end of a GPU. It prefetches command buffers
from L2 into eight staging rings, holds the indirect dispatch arguments and predicates that kernels write, waits on
fences that count those writes, and sends patched 64-byte dispatch descriptors to the workgroup dispatcher. It is
one flat block, `barrow_cp`, in ASAP7 at 850 MHz at the slow corner (SS, 0.63 V, 100 C), with ten SRAM macros, full
scan and memory BIST through an IEEE 1149.1 TAP.

![Routed design](runs/routed.png)

The picture shows the routed design of run 9 of the Barrow-CP Run Record (final stage, whose wires the ECO keeps):
eight staging rings in facing pairs on the north and south edges, the two argument banks on the north edge to the
east, and the lanes, fences and dispatch logic in the middle band.

**Status: not signed off.** The last sign-off is that of run 10 (Run Record, section 2.9), the frozen RTL built from
an empty build folder: hold repaired after the tree, the clock corrections at global route in sessions of their own,
a clean detailed route in 55 minutes, and an ECO of swaps only (`ECO_REROUTE=0`, since the ECO's reroute stopped
with DRT-1231). `make signoff` gave SIGNOFF OPEN with 27 checks passed and `slack` and `clocks` open: setup is met in
every mode at SS, TT and FF, hold at SS and TT, and every port register lies within 58.8 ps of its mean. Hold misses
by 5.8 ps at FF on 37 port paths into the fetch intake registers, and clock-pin slew at TT reaches 205.7 ps on the
reset synchronizer (47 pins over 60 ps). `sdc`, `electrical`, routing, DRC and LVS pass. Of the own scripts,
`idle_power` fails (an OpenSTA error in its session, not yet read) and the others pass. The tables below still give
run 9's figures where run 10's are not entered; `runs/signoff.csv` holds run 10's. The picture is run 9's.

The next table compares runs 8 and 9 by class, both from their sign-off runs.

| Class | Run 8 (final stage, no ECO) | Run 9 (ECO stage) |
|---|---|---|
| Setup `func`, `bist`, `tap` at SS | -24.8 ps, 29 endpoints | met |
| Hold `func`, `bist`, `tap` at FF | -16.3 ps, 84 endpoints | met (+5.7 ps) |
| Hold `shift`, `capture` | -88.3 ps at SS, -83.8 ps at FF, 100 endpoints | met at SS and TT; -17.8 ps at FF on one endpoint (`rst_core_n` into `u_reset_core.meta_q_reg`) |
| Slew and capacitance | 24 pins over the slew limit at SS | met |
| Port registers off the core_clk mean (limit 58.8 ps) | 267 of 757 over at SS, worst +107 ps | 17 of 741 over at SS, worst +106 ps (`u_req_sync.sync_q_reg`) |
| Clock-pin slew at TT (limit 60 ps) | 122.7 ps, 50 pins over | 171.5 ps, 64 pins over (`u_reset_core.rst_q_reg`) |
| `sdc` | 6 items (`scan_in`, `scan_out` budgets) | 3 items (`scan_out` budget; stitched before the `scan_mode` gate) |
| Router violations, DRC, LVS | 0, pass, pass | 0, pass, pass |

## RTL freeze

The RTL is frozen at commit 2ec433d. The outline measured on that netlist is fixed: a die of 265.302 x 176.850 um
(46,919 um2, 1.5:1), a core of 260.982 x 172.530 um, and 53.9% starting utilization (9,004.7 um2 of synthesized
standard cells and 15,257.8 um2 of macros). Any later RTL change gives its reason (a report, a review or a failing
test) in its commit. CI measures coverage on every run.

## Targets and results

The table gives each target of the specification against the figure measured so far, with the run that gave it.
Figures come from the sign-off run of run 9 (frozen RTL; placement to global route with the flow of commit d767c97
and the constraints of commit 8053906, then route, final stage and sign-off at commit 3792df6 with the ECO of commit
4f31f4c; the ECO stage judged) unless noted. Figures that include an SRAM arc rest on a typical-only model and are
estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, `func`, `bist`, `tap` | WNS >= 0 at SS, routed | +7.0 ps at SS, +173.8 ps at TT, +237.8 ps at FF | run 9, `slack` |
| Setup, `shift`, `capture` (10 ns) | WNS >= 0 at SS | +137.6 ps at SS | run 9, `slack` |
| Hold, `func`, `bist`, `tap` | >= 0 at SS and FF, 8 ps uncertainty | +5.7 ps at FF, +18.1 ps at TT, +32.4 ps at SS | run 9, `slack` |
| Hold, `shift`, `capture` | >= 0 at SS and FF | -17.8 ps at FF on one endpoint (`rst_core_n` into `u_reset_core.meta_q_reg`); +18.1 ps at TT, +32.4 ps at SS | run 9, `slack` |
| Slew, capacitance, fanout | Liberty and SDC limits | met at every corner | run 9, `electrical` |
| Clock slew and port-register skew | 60 ps at TT; within 5% of the period of the mean | 171.5 ps at TT on `u_reset_core.rst_q_reg/CLK`, 64 of 11,828 clock pins over; core_clk port registers up to 106 ps from the mean at SS (17 of 741, worst `u_req_sync.sync_q_reg`), 2 at TT and FF | run 9, `clocks` |
| Port budgets (fill 640, argw 590, disp 470 ps, reg 4 ns, TAP 18 ns, scan 4.5 ns) | as stated | met for every pin the specification budgets; `scan_out` carries a 470 ps budget in `func`, `bist` and `tap`, where the specification gives it none (run 9 was stitched before the `scan_mode` gate) | run 9, `sdc`, `constrained` |
| Sustained dispatch rate | >= 500 per 1,000 cycles | 500 | bench `test=workload` |
| Fence loop | argument read <= 5 cycles after the last write | read in cycle 3; cycle-5 probe passes | bench `test=fence`, `make model` |
| Outline | 1.5:1 at 54% starting utilization | 265.302 x 176.850 um die (46,919 um2), 53.9% at floorplan, 57.6% routed | run 9, `check_outline` |
| Pin sides | fill, fetch, argw north; disp east; rest south | all on their sides (466 north, 259 east, 127 south) | run 9, `check_outline` |
| Signal layers | M1 to M7, M8 and M9 for power | signals on M2 to M7 (935 mm of wire), no router violation; `routing` passes | run 9, `routing` |
| Scan chains | 16, lengths within one flop, lockups at clock changes | 738 to 739 flops, 2 lockup latches, traced on the routed database | run 9, `check_chains_routed` |
| Shift on the final netlist | every chain | 16 chains pass, 803 cycles at 10 ns | run 9, `shift_sim_final` |
| BIST on the final netlist | pass | bench passes on the final netlist, BIST run included (24 of 24 gate-level runs) | run 9, `gatesim` |
| Memory BIST | March C- on all ten macros through the TAP | every macro passes on RTL and on the final netlist; a single faulty macro shows its own fail bit only | bench `test=bist`, `test=bist_fault`, `gatesim` |
| Idle power | <= 15% of the workload's standard-cell power | 7.0% (1.229 mW against 17.681 mW, TT, extracted parasitics) | run 9, `idle_power` |
| Gated flops | >= 90% | 98.3% (11,623 of 11,826) | run 9, `idle_power` |
| SLVT share | <= 35% of cells | 0% (3,115 LVT of 71,757 cells) | run 9, `check_cells` |
| Hold buffers | < 8% of cell area | 6.33% (6,597 cells, 665.6 um2) | run 9, `check_cells` |
| Static IR drop | <= 2.4% at the workload's power (3% at 1.25 times) | 1.52% (10.6 mV) at 53.9 mW (macros at 3 mW each) | run 9, `power`, `ir` |
| DRC | kit deck, no class beyond a stock block's | none beyond a stock block's | run 9, `drc` |
| LVS | every pin on its net | passes (the kit has no LVS deck: metal and vias traced to the cells' pins) | run 9, `lvs` |
| Equivalence and crossings | proved; every crossing listed | final netlist equal to the synthesized one and to the RTL; 22 of 22 crossing items with the entry of commit 6b550aa (the full run failed 6 on an entry that named run 8's chain end) | run 9, `equiv`, `rtl`, `crossings` |
| Coverage | 90% of lines and branches | 99.9% lines, 99.8% branches | run 9, `coverage` |
| Mutants | 85% of 30, 70% of 20 in control logic | 93.3% and 100%; two survivors: the ring-range compare of the BIST controller, which the single-macro case of commit 955ee52 kills, and a lane's busy term, which the lane hold proof covers (Run Record) | run 9, `mutants` |
| Size | about 50,000 instances | 61,300 synthesized cells, 54,745 without buffers; 71,757 after routing | run 9 |

## Using the repository

The test command is `make ci`, which `.ci/run` calls. It runs `signoff run --only lock,design,bench,mutants` and
`--only lock,design,coverage`, the flow through placement with its checks (unconstrained endpoints, constraints that
match nothing, illegal macros, unconnected supplies), `signoff run --early` on the placed database, the floorplan and
scan-target check, the four-state reset check, the lane clock-gate hold proof with its bad inputs, and the idle-power dump cut on small dumps of its own (`make idle_power_cut_cases`). The checks run side by side: the bench, mutants and coverage
beside the flow to placement (eight flow threads), and then every check of the placed database at once. It took 23 min 15 s on a clean clone at commit 515f466,
while the machine also ran the global-route repair of run 11. The aim of 20 minutes is not met: placement is the long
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
