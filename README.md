# Barrow-CP

Barrow-CP is the command-list chaining engine of one compute front end of a GPU. It prefetches command buffers
from L2 into eight staging rings, holds the indirect dispatch arguments and predicates that kernels write, waits on
fences that count those writes, and sends patched 64-byte dispatch descriptors to the workgroup dispatcher. It is
one flat block, `barrow_cp`, in ASAP7 at 850 MHz at the slow corner (SS, 0.63 V, 100 C), with ten SRAM macros, full
scan and memory BIST through an IEEE 1149.1 TAP.

![Routed design](runs/routed.png)

The picture shows the routed design of run 13 of the Barrow-CP Run Record (final stage, whose wires the ECO keeps),
the run of release 1.0: eight staging rings in facing pairs on the north and south edges, the two argument banks on
the north edge to the east, and the lanes, fences and dispatch logic in the middle band.

**Status: release 1.0 does not rebuild from its commit, and release 1.0.1 is not yet made.** Run 14 (Run Record,
section 2.13), a clean checkout of the release commit 24d10ac with an empty build folder, built by `make signoff
FLOW_THREADS=12` on a second machine of the same kind, stopped after 2 h 38 min at the last global route with
overflow (GRT-0116); nothing after global route was built. Its tree stage matched run 13's reports, but its first
global route read the fetch intake registers 22 ps apart from run 13's (+58.4 against +80.3 ps off the core_clk mean
at SS), the clock rounds at global route left that spread at +77.2 ps (limit 58.8 ps), and the repair session ended
at setup -60.6 ps at SS and hold -56.7 ps at FF with 7,675 hold buffers (7.25% of cell area). The sign-off below
therefore stands for run 13's build alone.

Run 15 (Run Record, section 2.14) is the flow made repeatable, built twice from empty build folders. The scan stage now removes the tie cells
that scan frees in order of net name (their order had followed memory addresses), the tree stage feeds every port
gate from a buffer beside it, and each clock round at global route is judged on the next global route and undone
when it leaves more port registers or clock pins over their limits. The two builds gave byte-identical databases
through the gate round at global route, and for the repair session and the last global route the same DEF, object
order, guides and logs, though those files' bytes differ. The first global route after the tree had no port
register over the limit (worst 48.7 ps, where run 13 read 80.3 ps), but 208 register clock pins over 60 ps at SS,
and the last global route left three ungated `argw_in` registers at 59.6 ps with setup +0.6 ps at SS and hold
+8.3 ps at FF. Build A had not left detailed routing when this was written, so run 15 has no sign-off run and
release 1.0.1 is not made.

Run 16 (Run Record, section 2.15) built the same RTL twice more, with a buffer at every macro clock pin and the clock
gates' pins measured and split by the slew rounds at global route. On its final stage every clock gate's and
macro's clock pin meets 60 ps at TT (worst 43.9 and 26.1 ps, where run 13 read 106.5 and 97.2 ps), but fourteen
argument-bank registers on one leaf net read 99.9 ps, so `make check_clock_slew` fails and the sign-off's clock slew
item would too. The final stage reached the ECO at setup -27.9 ps at SS and hold -8.6 ps at FF, and the ECO's
reroute of three new cells stopped once more with DRT-1231 on a cell it had not been handed. The two builds have the
same content at every stage through the last global route (`make content_checksums`), but their database bytes part
at placement. Run 16 has no sign-off run, and release 1.0.1 is not made. Commit 948c9a6 adds a second slew round,
which took run 16's clock pins over 60 ps at SS from 27 to 17 at global route, and pins placement to one thread.
Run 17 (Run Record, section 2.16) built that flow twice to global route: the two builds gave byte-identical databases through the second slew round. From the repair session on their bytes differ, with the same content (make content_checksums) through the last global route. The second slew round there
left 45 clock pins over where it found 26, and the round judge undid it, so the argument-bank miss is not known to
be cured.

**Signed off (release 1.0), for run 13's build.** Run 13 (Run Record, section 2.12) is the frozen RTL built from an empty build
folder by one `make signoff FLOW_THREADS=12 SIGNOFF_RECORD=1`, ECO included. The sign-off command gives SIGNOFF PASS:
29 checks passed, and `frozen`, `antenna` (the kit has no antenna rules), `rebuilt`, `levels` and `record` have
nothing to judge. `signoff/pending` is empty, and all seven own scripts of that time pass on the ECO's netlist and
routed database; `check_clock_slew`, added since, fails on it (see Release). Setup is met in every mode at SS, TT and FF (+4.1 ps at SS), hold in every mode at SS, TT and FF (+3.3 ps
at FF), every port register lies within 54.5 ps of its clock's mean (limit 58.8 ps), register clock pins see at most
55.4 ps at TT (limit 60 ps), and the router left no violation.

The next table compares runs 11 to 13 by class, each from its sign-off run of the ECO stage.

| Class | Run 11 | Run 12 | Run 13 |
|---|---|---|---|
| Setup, all modes, at SS | met (+5.1 ps) | met (+5.1 ps) | met (+4.1 ps) |
| Hold `func`, `bist`, `tap` at FF | met (+10.3 ps) | `func` -6.0 ps, one scan endpoint; `bist`, `tap` met (+12.0 ps) | met (`func` +3.3 ps, `bist`, `tap` +7.2 ps) |
| Hold `shift`, `capture` at FF | met (+10.3 ps) | -6.0 ps, one scan endpoint | met (+3.3 ps) |
| Port registers off the core_clk mean (limit 58.8 ps) | none over | none over (worst 50.6 ps) | none over (worst 54.5 ps) |
| Clock-pin slew at TT (limit 60 ps) | 87.9 ps, 23 pins over | met (54.3 ps) | met (55.4 ps) |
| `sdc` | pass | pass | pass |
| Router violations, DRC, LVS | 0, pass, pass | 1 (M2 spacing at a macro), pass, pass | 0, pass, pass |
| `idle_power` | pass (6.9%) | pass (6.8%) | pass (6.8%) |
| Verdict | SIGNOFF OPEN (clocks) | SIGNOFF OPEN (slack, routing) | SIGNOFF PASS |

## Release

**Release 1.0** is tagged `v1.0`. It does not yet rebuild: a clean checkout of its commit with an empty build
folder (run 14, Run Record, section 2.13) stopped at the last global route with overflow (GRT-0116), after setup
-60.6 ps at SS and hold -56.7 ps at FF in the repair session at global route. Its run is run 13 (Run Record, section 2.12): the frozen RTL of commit 2ec433d,
built from an empty build folder by `make signoff FLOW_THREADS=12 SIGNOFF_RECORD=1` in 3 h 6 min, every stage's
inputs with the content of commit 71a5466 (the run was started at commit 9e4a4d0, whose stages up to the final one
have the same content, and the ECO change was committed while global route ran). The release commit adds only
records and documents to it.

- Signed off: every check of the sign-off command (SIGNOFF PASS, 29 passed, 5 with nothing to judge), with an empty
  pending list, on the ECO stage, which is the stage handed off. `signoff run --release`, which applies the release
  bars, gives SIGNOFF PASS on the same build too (30 passed; `record` compares the run's figures with
  `runs/signoff.csv`; Run Record, section 2.12.5).
- Handed off: `make handoff` wrote the GDS, the scan-inserted netlist, the chain order, the SDC of all five modes,
  the LEF, Liberty at SS, TT and FF and the SPEF into `build/flow/handoff/` with its manifest (sizes and checksums
  in the Run Record, section 2.12.5). None of these is committed.
- Left open, none of them a sign-off item:
  - The ECO's reroute of new cells still stops on DRT-1231. On run 12's final database, with the launch-clock step
    turned off so that the shift pass inserts its seven hold buffers, the router redid the whole die (about 39 min
    an iteration at four threads) and stopped in its third iteration on `u_regs.base_q[87]_reg/SE`, 57 um or more
    from every new cell, on a net that kept its wire. Legalization moved no cell, pin access gave the same access
    points as the route stage, and every net had guides, so the cause is not found. An ECO that needs new cells
    therefore does not finish; run 13's ECO needed none.
  - `make check_clock_slew` (every clock sink at TT) fails on run 16's final stage with fourteen
    argument-bank registers at up to 99.9 ps, one leaf net 33 um from its BUFx12 (Run Record, section 2.15.1); its
    clock gates read at most 43.9 ps and its macros 26.1 ps, since the tree stage buffers every macro clock pin and
    the slew rounds split the gates' nets. It fails on run 13's ECO stage with four pins over 60 ps:
    `u_fetch.u_gate_write.u_icg/CLK` 106.5 ps (its leaf buffer is about 40 um away), `u_ring_q5.u_sram/clk`
    97.2 ps, and the two argument banks' clock pins at 66.2 and 62.9 ps, each macro driven directly by an ICGx4
    whose output reads 76 to 85 ps. Registers reach 55.4 ps and the lockup latches 11.8 ps. The sign-off's slew
    item counts only the register and latch pins.
  - The sign-off's mutants check still lists one survivor, which `make idle_gates_cases` catches.

## Repeatability

Two builds of one commit from empty build folders must give the same stage databases. `make checksums` writes the
SHA-256 of every stage database to `build/flow/checksums.txt`, and run 15 compares two builds with it (Run Record,
section 2.14). The clean rebuild of release 1.0 (run 14) parted from run 13 at the first global route after the
tree. A cause was found in the project's own script. The scan stage removed the tie cells that the scan inputs had
freed in the order of their Tcl handles, which are memory addresses, and the object numbers that those removals
freed were taken by the cells and nets of later stages. Runs 12 and 13, and the two builds of run 15's first try,
gave scan databases with other object numbers from one placed DEF, and the two builds' tree stages differed. Object
order alone changes the global route: on this machine the first global route of run 11's tree database, which holds
run 13's objects in another order, read the intake registers at +58.1 ps where run 13's read +80.3 ps. The scan stage
now removes them in order of net name. Run 14's scan database was not kept, so that this was its cause is likely
but not shown.

The tools repeated exactly wherever they were run twice on one input database: the first global-route session at
twelve threads and twice at one thread, and the tree stage at one and six threads. Every stage also runs without
address-space randomization (`setarch --addr-no-randomize`), so that any order that a tool takes from memory
addresses repeats too.

Run 16 (Run Record, section 2.15.3) shows a weakness of the tool at eight threads. Build B's placement database
differs from build A's in 43 bytes, three record numbers of one small OpenROAD table in another order, with the
same DEF; five other placement sessions at eight threads on the same power-grid database (builds A and B of run 15,
build A of run 16, two trials) gave build A's bytes. Two sessions at one thread gave one database, whose DEF equals
the eight-thread one, in 15 minutes against 19, so placement now runs at one thread (commit 948c9a6, not yet in a
full run). In run 15 the repair session at global route varied the same way, and whether it repeats at one thread
is not measured. `make content_checksums` writes each stage database as DEF in database order and as its
global-route guides, and sums those: run 16's two builds give the same sums at every stage through the last global
route, though their bytes differ from placement on. So two builds of one commit have been shown to reach the last
global route with the same design, but not yet with the same database files, which the release asks for.

## RTL freeze

The RTL is frozen at commit 2ec433d. The outline measured on that netlist is fixed: a die of 265.302 x 176.850 um
(46,919 um2, 1.5:1), a core of 260.982 x 172.530 um, and 53.9% starting utilization (9,004.7 um2 of synthesized
standard cells and 15,257.8 um2 of macros). Any later RTL change gives its reason (a report, a review or a failing
test) in its commit. CI measures coverage on every run.

## Targets and results

The table gives each target of the specification against the figure measured in the release run, run 13 (frozen
RTL, flow of commit 71a5466 from an empty build folder, ECO included), from its sign-off run of the ECO stage unless
noted. Figures that include an SRAM arc rest on a typical-only model and are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, `func`, `bist`, `tap` | WNS >= 0 at SS, routed | +4.1 ps at SS (`bist` +8.0 ps), +164.2 ps at TT, +247.6 ps at FF | run 13, `slack` |
| Setup, `shift`, `capture` (10 ns) | WNS >= 0 at SS | +3,694 ps at SS | run 13, `slack` |
| Hold, `func`, `bist`, `tap` | >= 0 at SS and FF, 8 ps uncertainty | `func` +3.3 ps at FF, +12.9 ps at TT, +20.7 ps at SS; `bist`, `tap` +7.2 ps at FF | run 13, `slack` |
| Hold, `shift`, `capture` | >= 0 at SS and FF | +3.3 ps at FF, +12.9 ps at TT, +20.7 ps at SS | run 13, `slack` |
| Slew, capacitance, fanout | Liberty and SDC limits | met at every corner | run 13, `electrical` |
| Clock slew and port-register skew | 60 ps at TT; within 5% of the period of the mean | 55.4 ps at TT on `u_argstore.bank1_data_q[101]_reg/CLK`, 0 of 11,828 register clock pins over; every port register within 58.8 ps of its mean in every mode and corner (worst 54.5 ps, `u_reset_core.rst_q_reg` at SS) | run 13, `clocks` |
| Port budgets (fill 640, argw 590, disp 470 ps, reg 4 ns, TAP 18 ns, scan 4.5 ns) | as stated | met for every pin the specification budgets; `scan_out` is held at 0 by `scan_mode` outside shift and capture | run 13, `sdc`, `constrained` |
| Sustained dispatch rate | >= 500 per 1,000 cycles | 500 | bench `test=workload` |
| Fence loop | argument read <= 5 cycles after the last write | read in cycle 3; cycle-5 probe passes | bench `test=fence`, `make model` |
| Outline | 1.5:1 at 54% starting utilization | 265.302 x 176.850 um die (46,919 um2), 53.9% at floorplan | run 13, `check_outline` |
| Pin sides | fill, fetch, argw north; disp east; rest south | all on their sides (466 north, 259 east, 127 south) | run 13, `check_outline` |
| Signal layers | M1 to M7, M8 and M9 for power | signals on M2 to M7 (938.8 mm of wire, 870,767 vias), no router violation | run 13, `routing` |
| Scan chains | 16, lengths within one flop, lockups at clock changes | 738 to 739 flops, 2 lockup latches, traced on the routed database | run 13, `check_chains_routed` |
| Shift on the final netlist | every chain | 16 chains pass, 803 cycles at 10 ns | run 13, `shift_sim_final` |
| BIST on the final netlist | pass | bench passes on the final netlist, BIST run included (24 of 24 gate-level runs) | run 13, `gatesim` |
| Memory BIST | March C- on all ten macros through the TAP | every macro passes on RTL and on the final netlist; a single faulty macro shows its own fail bit only | bench `test=bist`, `test=bist_fault`, `gatesim` |
| Idle power | <= 15% of the workload's standard-cell power | 6.8% (1.201 mW against 17.654 mW, TT, extracted parasitics) | run 13, `idle_power` |
| Gated flops | >= 90% | 98.3% (11,623 of 11,826) | run 13, `idle_power` |
| SLVT share | <= 35% of cells | 0% (3,022 LVT of 72,877 cells) | run 13, `check_cells` |
| Hold buffers | < 8% of cell area | 6.93% (7,290 cells) | run 13, `check_cells` |
| Static IR drop | <= 2.4% at the workload's power (3% at 1.25 times) | 1.63% (11.4 mV) at 53.9 mW (macros at 3 mW each) | run 13, `power`, `ir` |
| DRC | kit deck, no class beyond a stock block's | none beyond a stock block's | run 13, `drc` |
| LVS | every pin on its net | passes (the kit has no LVS deck: metal and vias traced to the cells' pins) | run 13, `lvs` |
| Equivalence and crossings | proved; every crossing listed | final netlist equal to the synthesized one and to the RTL (scan pins at 0); 22 of 22 crossing items | run 13, `equiv`, `rtl`, `crossings` |
| Coverage | 90% of lines and branches | 99.9% of lines, 99.8% of branches | run 13, `coverage` |
| Mutants | 85% of 30, 70% of 20 in control logic | pass (96.7%, 100%); one survivor, a lane's busy term with `line_valid_q` stuck at 1, which the sign-off bench cannot see; `make idle_gates_cases` fails on it | run 13, `mutants` |
| Size | about 50,000 instances | 61,543 synthesized cells; 72,877 after routing | run 13 |

## Using the repository

The test command is `make ci`, which `.ci/run` calls. It runs `signoff run --only lock,design,bench,mutants` and
`--only lock,design,coverage`, the flow through placement with its checks (unconstrained endpoints, constraints that
match nothing, illegal macros, unconnected supplies), `signoff run --early` on the placed database, the floorplan and
scan-target check, the four-state reset check, the lane clock-gate hold proof with its bad inputs, the idle-power dump cut on small dumps of its own (`make idle_power_cut_cases`), and the idle clock-gate test with its mutated copies (`make idle_gates_cases`). The checks run side by side: the bench, mutants and coverage
beside the flow to placement (eight flow threads), and then every check of the placed database at once. It took 20 min 10 s on a clean clone at commit 008abc5, at low priority beside run 15's global route, every check passed (25 min 26 s at commit b267a10, beside the global route and detailed route of
run 13; 20 min 6 s at commit d1c5629 on an idle machine; 30 min 48 s at commit 48434e4 beside
the ECO of run 12). The aim of 20 minutes is still missed by 10 s: placement is the long
pole, and most of it is the resizer inside timing-driven global placement, which runs on one core.

| Command | What it does |
|---|---|
| `make ci` | The continuous-integration checks above |
| `make bench`, `make coverage` | The testbench on the RTL, and its coverage, through `signoff` |
| `make synth floorplan pdn place` | Flow stages into `build/flow/` |
| `make scan check_chains shift_sim` | Scan stitching, chain check, shift simulation on the stitched netlist |
| `make cts grt route final eco` | Clock tree, routing, final database and GDS, timing ECO |
| `make checksums` | SHA-256 of every stage database in `build/flow/checksums.txt`, for comparing two builds |
| `make content_checksums` | SHA-256 of every stage database's DEF and global-route guides in `build/flow/content_checksums.txt` |
| `make views` | Hand-off views (LEF, Liberty per corner, netlist, SPEF, SDC, GDS) |
| `make handoff` | The hand-off set of the judged stage in `build/flow/handoff/`, with its manifest; `make handoff_cases` for the chain-order writer's bad inputs |
| `make signoff` | Everything to the hand-off, the whole sign-off and the own scripts (`SIGNOFF_STAGE=9_final` judges the final stage without the ECO) |
| `make check_chains_routed check_cells check_outline check_clock_slew` | Own layout checks on the routed database (`check_clock_slew`: every clock sink pin at TT, gates and macros included), with `make layout_cases` for their bad inputs |
| `make shift_sim_final fourstate_final idle_power test_power` | Own simulations on the final netlist, with `make sims_cases` for their bad inputs |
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
OpenROAD-flow-scripts under `$FLOW_HOME/platforms/asap7`, `setarch` from util-linux, Python 3, SymbiYosys with ABC and Yices for the lane hold proof, and for `make model` the Debian package `rumur`.

## Documents

The documents are in `doc/`: the specification (Barrow-CP Command-List Chaining Engine), the Barrow-CP Interface
Specification, which gives what the ports and registers show, the Barrow-CP Integration Notes and the Barrow-CP
Design Review. Runs are recorded in the Barrow-CP Run Record in `runs/`.
