# Barrow-CP

Barrow-CP is the command-list chaining engine of one compute front end of a GPU. It prefetches command buffers
from L2 into eight staging rings, holds the indirect dispatch arguments and predicates that kernels write, waits on
fences that count those writes, and sends patched 64-byte dispatch descriptors to the workgroup dispatcher. It is
one flat block, `barrow_cp`, in ASAP7 at 850 MHz at the slow corner (SS, 0.63 V, 100 C), with ten SRAM macros, full
scan and memory BIST through an IEEE 1149.1 TAP.

![Placed design](runs/placed.png)

The picture shows the placed design of run 5 of the Barrow-CP Run Record: eight staging rings in facing pairs on the north
and south edges, the two argument banks in the north-east corner, and the lanes, fences and dispatch logic in the
middle band.

**Status: not signed off.** The design has been taken through placement and scan stitching, and `signoff` has
passed the checks that it can make at that stage (lock, design, bench, coverage, mutants, faults, and the early
constraint and tap checks). Clock tree, routing, GDS and the whole sign-off run are still to come, so no
`signoff/pending` list exists yet.

## Targets and results

The table gives each target of the specification against the figure measured so far, with the run that gave it.
Figures come from commit 39b1542 (run 5 of the run record) unless noted.

| Target | Limit | Measured | Run |
|---|---|---|---|
| core_clk setup, `func` | WNS >= 0 at SS, routed | -50.6 ps placed (-59 ps allowed before routing) | run 5, placement |
| core_clk setup, `bist`, `tap` | WNS >= 0 at SS, routed | -50.6 ps placed | run 5, placement |
| Setup, `shift`, `capture` (10 ns) | WNS >= 0 at SS | +278.9 ps placed | run 5, placement |
| Hold, every mode, SS and FF | >= 0 with 8 ps uncertainty | not yet measured (no clock tree) | |
| Port budgets (fill 640, argw 590, disp 470 ps, reg 4 ns, TAP 18 ns, scan 4.5 ns) | as stated | constraints pass `signoff run --early` | run 5, early |
| Sustained dispatch rate | >= 500 per 1,000 cycles | 500 | bench `test=workload` |
| Fence loop | argument read <= 5 cycles after the last write | read in cycle 3; cycle-5 probe passes | bench `test=fence`, `make model` |
| Outline | 1.5:1 at 54% starting utilization | 263.68 x 175.77 um die, 53.9% | run 5, floorplan |
| Pin sides | fill, fetch, argw north; disp east; rest south | all on their sides | run 5, `check_floorplan` |
| Signal layers | M1 to M7, M8 and M9 for power | grid on M1/M2, M5 to M9; routing not yet run | run 5 |
| Scan chains | 16, lengths within one flop, lockups at clock changes | 734 to 735 flops, 2 lockup latches; shift simulation passes on the stitched netlist | run 5, `check_chains`, `shift_sim` |
| Memory BIST | March C- on all ten macros through the TAP | every macro passes on RTL | bench `test=bist` |
| Shift and BIST on the final netlist | pass | not yet run on a final netlist | |
| Idle power | <= 15% of the workload's standard-cell power | not yet measured | |
| Gated flops | >= 90% | not yet measured | |
| SLVT share | <= 35% of cells | 0% (552 LVT) at placement | run 5 |
| Hold buffers | < 8% of cell area | not yet measured | |
| Static IR drop | <= 2.4% at the workload's power (3% at 1.25 times) | not yet measured | |
| Size | about 50,000 instances | 58,409 synthesized cells, 52,405 without buffers | run 5, synthesis |

## Using the repository

The test command is `make ci`, which `.ci/run` calls. It runs `signoff run --only lock,design,bench,mutants`, the
flow through placement with its checks (unconstrained endpoints, constraints that match nothing, illegal macros,
unconnected supplies), `signoff run --early` on the placed database, the floorplan and scan-target check and the
four-state reset check. It takes about 45 minutes on 15 cores.

| Command | What it does |
|---|---|
| `make ci` | The continuous-integration checks above |
| `make bench` | The testbench on the RTL through `signoff` |
| `make synth floorplan pdn place` | Flow stages into `build/flow/` |
| `make scan check_chains shift_sim` | Scan stitching, chain check, shift simulation |
| `make cts grt route final` | Clock tree, routing, final database and GDS |
| `make model` | Murphi model checks of the fill and fence protocols (outside CI) |
| `make fourstate` | Four-state reset check in Icarus |
| `make cases` | Regenerate the bench cases from the reference model |

A stage is redone when the content of its inputs changes. `build/` holds every result and can be a link to a cache
folder.

## Tools

The project needs these installed tools: `signoff` (the sign-off command, which judges everything that the project
builds), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME/platforms/asap7`, Python 3, and for `make model` the Debian package
`rumur`.

## Documents

The documents are in `doc/`: the specification (Barrow-CP Command-List Chaining Engine), the Barrow-CP Interface
Specification, which gives what the ports and registers show, and the Barrow-CP Design Review. Runs are recorded in
the Barrow-CP Run Record in `runs/`.
