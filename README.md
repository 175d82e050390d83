# Barrow-CP

Barrow-CP is the command-list chaining engine of one compute front end of a GPU. It prefetches command buffers
from L2 into eight staging rings, holds the indirect dispatch arguments and predicates that kernels write, waits on
fences that count those writes, and sends patched 64-byte dispatch descriptors to the workgroup dispatcher. It is
one flat block, `barrow_cp`, in ASAP7 at 850 MHz at the slow corner (SS, 0.63 V, 100 C), with ten SRAM macros, full
scan and memory BIST through an IEEE 1149.1 TAP.

![Routed design](runs/routed.png)

The picture shows the routed design of run 24 of the Barrow-CP Run Record (final stage, whose wires the ECO keeps),
the run of release 1.1: eight staging rings in facing pairs on the north and south edges, the two argument banks on
the north edge to the east, and the lanes, fences and dispatch logic in the middle band.

**Status: signed off (release 1.1), the mended RTL of commits 1934cec and 1d0c15f in run 24.** Commit 1934cec
mends four faults found at the pins of release 1.0.1, and commit 1d0c15f withdraws a parked fetch request also when
its queue stops at END or in error. The bench passes with a test for each fault, each of which fails on the RTL
before its mend. Run 24 (Run Record, section 2.23) is the flow of commit d4318f7, whose slew rounds at global route
are judged by the slowest clock pin and run a third time, in a clean clone of that commit; the stages up to the tree
were kept from run 23's build folder, whose inputs have the same content, and make redid every stage from global
route on. It routes with no violation, and the ECO stage, eight flavor swaps without a reroute, meets setup
(+10.0 ps at SS) and hold (+7.3 ps at FF) in every mode. Its sign-off run failed only on the two pending rows of run
23, which had nothing failing under them (every register clock pin at most 47.0 ps at TT, every port register within
54.3 ps of its mean, limit 58.8 ps); with the rows removed, `signoff run --release` on the same ECO stage gives
SIGNOFF PASS (see Release). All eight own scripts of `make signoff` pass on it, the hand-off set included. Run 23
(section 2.22), the same RTL with the flow before, missed the clock-pin slew on two registers (68.1 ps at TT),
because its second slew round, which split their net, was undone on the count of slow pins.

**Release 1.0.1 is made from run 18, a clean rebuild of the RTL frozen at commit 2ec433d.** Run 18 (Run Record, section
2.17) built the frozen RTL of commit 2ec433d from an empty build folder in a clean clone of commit e97aff4 by one
`make signoff FLOW_THREADS=12 SIGNOFF_RECORD=1` (build A), with a second clean build to the last global route
beside it (build B). Build A reached the final stage at setup -7.1 ps at SS and hold +2.7 ps at FF with no router
violation; the ECO closed setup with ten flavor swaps (+6.3 ps) and needed no new cell and no reroute; the sign-off
command gives SIGNOFF PASS on its ECO stage (29 checks passed, 5 with nothing to judge) with `signoff/pending` empty. Every clock sink pin meets 60 ps at TT
(registers 59.0 ps, clock gates 28.7 ps, macros 26.5 ps, lockup latches 11.8 ps). The two builds have the same
content at every stage through the last global route (`make content_checksums`), but not the same database bytes:
the tool's placement wrote other bytes in one of seven sessions at one thread, and its repair session at global route
writes other bytes in every session, at one thread as at twelve (Repeatability). What is still open is listed under
Release.

Run 14 (Run Record, section 2.13), a clean checkout of the release 1.0 commit 24d10ac with an empty build folder,
built by `make signoff FLOW_THREADS=12` on a second machine of the same kind, stopped after 2 h 38 min at the last
global route with overflow (GRT-0116): its first global route read the fetch intake registers 22 ps apart from run
13's (+58.4 against +80.3 ps off the core_clk mean at SS), the clock rounds at global route left that spread at
+77.2 ps (limit 58.8 ps), and the repair session ended at setup -60.6 ps at SS and hold -56.7 ps at FF with 7,675
hold buffers. Release 1.0's sign-off therefore stands for run 13's build alone. Runs 15 to 17 (Run Record, sections
2.14 to 2.16) made the flow repeatable up to the tool's own variation: the scan stage removes freed tie cells in
order of net name, the tree stage feeds every port gate from a buffer beside it and buffers every macro clock pin,
each clock round at global route is judged on the next global route and undone when it leaves more port registers
or clock pins over their limits, and placement runs on one thread.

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

**Release 1.1** is tagged `v1.1`: the mended RTL of commits 1934cec and 1d0c15f. Its run is run 24 (Run Record,
section 2.23): the flow of commit d4318f7 in a clean clone of that commit by one `make signoff FLOW_THREADS=12
SIGNOFF_CORES=10 SIGNOFF_RECORD=1 ECO_REROUTE=0`, with run 23's build folder copied in first, so that make kept the
stages up to the tree, whose inputs have the same content in both commits, and redid every stage from global route
on (3 h 30 min to the end of the sign-off run). The release commit adds to d4318f7 the run's records and documents,
`runs/signoff.csv` as the run wrote it and the empty pending list, which change no stage's input. Releases 1.0 and
1.0.1 below carry the faults that those commits mend.

- Signed off: `signoff run signoff/barrow_cp.toml --release -j 10 -D stage=10_eco` on the ECO stage, with the pending
  list empty and the run's figures in `runs/signoff.csv`, gives SIGNOFF PASS: 30 checks passed (`clocks` 55 of 55,
  `record` 20 of 20), and `frozen`, `antenna`, `rebuilt` and `levels` had nothing to judge (Run Record, section
  2.23.6). The run's own `make signoff` (with `--record`) failed only on run 23's two pending rows, `clocks` and
  `record`, which had nothing failing under them; every other check passed (28).
- Own scripts: all eight of `make signoff`'s own items pass on the ECO stage (every clock sink pin at most 47.0 ps
  at TT: registers 47.0, clock gates 36.0, macros 26.1, lockup latches 22.4 ps).
- Handed off: `make handoff` wrote the GDS, the scan-inserted netlist, the chain order, the SDC of all five modes,
  the LEF, Liberty at SS, TT and FF and the SPEF into `build/flow/handoff/` with its manifest, from stage 10_eco
  at commit e57cc35, work tree clean (GDS 148,753,916 bytes, netlist 9,768,373, SPEF 158,274,258). None of these
  is committed.
- Left open, none of them a sign-off item:
  - The ECO's reroute of new cells still stops on DRT-1231 (runs 16 and 22); run 24's ECO needed no new cell, so
    this was not exercised.
  - The two builds of one commit still do not give the same database bytes (Repeatability); run 24 was not built
    twice.
  - Run 24's build kept the stages up to the tree from run 23's build folder; a build of the release commit from an
    empty build folder was not run. Run 23 was one, and its stages up to the tree are the ones kept.
  - The sign-off's mutants check still lists two survivors (Targets and results), one of which
    `make idle_gates_cases` catches.

**Release 1.0.1** is tagged `v1.0.1`. Its run is run 18, build A (Run Record, section 2.17): the frozen RTL of
commit 2ec433d built from an empty build folder in a clean clone of commit e97aff4 by one `make signoff
FLOW_THREADS=12 SIGNOFF_RECORD=1` in 4 h 30 min, beside a second build of the same commit to global route. The
release commit adds to e97aff4 the run's records and documents and the fix of `check_clock_slew`'s pass line
(commit 3d6cd33), which changes no stage's input.

- Signed off: every check of the sign-off command (SIGNOFF PASS, 29 passed, 5 with nothing to judge), with an empty
  pending list, on the ECO stage, which is the stage handed off. `signoff run --release`, which applies the release
  bars, gives SIGNOFF PASS on the same build too (30 passed; `record` compares the run's 20 figures with
  `runs/signoff.csv`; Run Record, section 2.17.5).
- Own scripts: all eight of `make signoff`'s own items pass on the ECO stage, `check_clock_slew` after its fix
  (every clock sink pin at most 59.0 ps at TT; Run Record, section 2.17.4). `make test_power` on the same ECO stage passes too: static drop in shift,
  capture and a BIST run at most 1.70% (VSS, BIST with its six active macros at 3 mW each; limit 3%).
- Handed off: `make handoff` wrote the GDS, the scan-inserted netlist, the chain order, the SDC of all five modes,
  the LEF, Liberty at SS, TT and FF and the SPEF into `build/flow/handoff/` with its manifest, from stage 10_eco,
  source commit e97aff4, work tree clean (GDS 147,611,508 bytes, netlist 9,667,069, SPEF 155,894,303). None of
  these is committed.
- Rebuilt: a second build of the same commit from an empty build folder (build B) gives the same DEF and
  global-route guides at every stage through the last global route. The database bytes differ, from placement on,
  which the release asks to match; this is the tool's (Repeatability).
- Left open, none of them a sign-off item:
  - The ECO's reroute of new cells still stops on DRT-1231 (run 16: twice, 38.5 and 42.3 minutes into whole-die
    routes, each time on a cell that it had not been handed). Run 18's ECO needed no new cell, so this was not
    exercised; an ECO that needs new cells does not finish. Run 22's ECO, on the mended RTL, needed five hold
    buffers and stopped on it 33.1 minutes into its first reroute (Run Record, section 2.21.3).
  - The worst register clock pin meets 60 ps at TT by 1.0 ps (`u_dispatch.g_buffer[0].beat1_q[122]_reg/CLK`,
    59.0 ps); it read 79.6 ps at SS on the last global route, where 26 register clock pins were over 60 ps. The
    second slew round is undone in runs 17 and 18 and does not converge.
  - Before the repair session at global route, setup reads -108.7 ps at SS: the tree's leaf buffers of the core_clk
    register tree stand up to 104 um from their registers in the channel between the argument banks, and the slew
    round that moves them shifts their registers' arrivals (Run Record, section 2.17.2). The repair session
    recovers it, with 8,098 hold buffers (7.62% of cell area, limit 8%).
  - The sign-off's mutants check still lists one survivor, which `make idle_gates_cases` catches.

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

Two weaknesses of the tool keep two builds from matching byte for byte, each with the same DEF:

- Placement. Run 16's build B wrote a placement database that differs from build A's in 43 bytes (three record
  numbers of one small OpenROAD table in another order) at eight threads, so placement runs on one thread since
  commit 948c9a6. At one thread it still varies: of the seven one-thread placement sessions run from clean clones
  on one power-grid database (runs 17 and 18, three trials of run 18), run 18's build A wrote other bytes
  (51 bytes apart from the other six, which agree), and the two trials of run 16, run from a copy of the scripts
  in another folder, wrote a third set, all with one DEF. A session with 700 more bytes of environment gave the common bytes, so the
  environment's size is not the cause; what is was not found (Run Record, section 2.17.1).
- The repair session at global route. It writes other bytes in every session: on one gate-round database, three
  sessions at one thread and one at twelve wrote four different databases (two of them 24 bytes apart in size) with
  the same DEF and global-route guides. One thread, which the repair sessions have used since commit e97aff4, does
  not make them repeat; the sessions run only the tool's repair, placement and route commands.

`make content_checksums` writes each stage database as DEF in database order and as its global-route guides, and
sums those. The two builds of run 16 and of run 18 give the same sums at every stage through the last global route,
and run 17's two builds were byte-identical through the second slew round. So two builds of one commit reach the
last global route with the same design and the same figures, but not with the same database files, which the
release asks for; that item stays open on the tool.

## RTL freeze

The RTL was frozen at commit 2ec433d and changed twice since. Commit 1934cec mends four faults that showed at the
pins of release 1.0.1: a register access that met a core reset could be acknowledged without being performed,
MBIST_STATUS could read done with its fail bits cleared across a core reset, a fetch request parked behind the
presented one was still presented after its queue was disabled or a BIST run started, and the TAP updated its run bit
and instruction on the rising edge of `tck` that leaves Update-DR and Update-IR. Commit 1d0c15f withdraws that
parked request also when its queue stops at END or in error. The two commits' messages give the failing cases, and
the bench tests `reg_core_reset`, `bist_status_reset`, `fetch_withdraw` and `bist_update_edge` fail on the RTL
before them (`fetch_withdraw`'s END and packet-error trials on the RTL before commit 1d0c15f). The outline is fixed at the frozen netlist's die of 265.302 x 176.850 um (46,919 um2;
the die-area goal is at most 46,920 um2), and the floorplan takes it from the flow's settings since commit efa277a,
so that the mended netlist, 1.7% larger, fills the fixed core to 54.2% at floorplan. Run 19's floorplan had
computed the outline anew from the mended netlist, 266.112 x 177.390 um (47,206 um2), which misses that goal. Any
later RTL change gives its reason (a report, a
review or a failing test) in its commit. CI measures coverage on every run.

## Targets and results

The table gives each target of the specification against the figure measured in the release run of 1.1, run 24
(the mended RTL of commit 1d0c15f, flow of commit d4318f7, ECO included), from its sign-off run of the ECO stage
and its own scripts, except where the Run column names the bench or a model. Release 1.0.1's figures (run 18) are in
the Run Record, section 2.17. Figures that include an SRAM arc rest on a typical-only model and are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, `func`, `bist`, `tap` | WNS >= 0 at SS, routed | +10.0 ps, the sign-off's worst setup slack (`slack` 99 of 99 items met) | run 24, `slack` |
| Setup, `shift`, `capture` (10 ns) | WNS >= 0 at SS | +3,594.8 ps (`shift`) and +4,475.8 ps (`capture`) at SS | run 24, `slack` |
| Hold, `func`, `bist`, `tap` | >= 0 at SS and FF, 8 ps uncertainty | +7.3 ps, the sign-off's worst hold slack (at FF); +38.3 ps at SS on the ECO stage | run 24, `slack` |
| Hold, `shift`, `capture` | >= 0 at SS and FF | met; the sign-off's worst hold slack over all modes is +7.3 ps | run 24, `slack` |
| Slew, capacitance, fanout | Liberty and SDC limits | met at every corner (31 of 31 items) | run 24, `electrical` |
| Clock slew and port-register skew | 60 ps at TT; within 5% of the period of the mean | 47.0 ps at TT on `u_argstore.write_data_q[77]_reg/CLK`, 0 of 11,838 register and latch clock pins over; clock gates 36.0 ps, macros 26.1 ps, lockup latches 22.4 ps (`check_clock_slew`); every port register within 58.8 ps of its mean, the worst 54.3 ps (`u_mbist.bist_active_q_reg`, FF) | run 24, `clocks`, `check_clock_slew` |
| Port budgets (fill 640, argw 590, disp 470 ps, reg 4 ns, TAP 18 ns, scan 4.5 ns) | as stated | met for every pin the specification budgets (`constrained` 40 of 40, `sdc` 54 of 54); `scan_out` is held at 0 by `scan_mode` outside shift and capture | run 24, `sdc`, `constrained` |
| Sustained dispatch rate | >= 500 per 1,000 cycles | 500 | bench `test=workload`, run 24 `goals` |
| Fence loop | argument read <= 5 cycles after the last write | read in cycle 3; cycle-5 probe passes | bench `test=fence`, `make model` |
| Outline | 1.5:1 at 54% starting utilization | 265.302 x 176.850 um die (46,919 um2), 54.2% at floorplan | run 24, `check_outline`, `goals` |
| Pin sides | fill, fetch, argw north; disp east; rest south | all on their sides (466 north, 259 east, 127 south) | run 24, `check_outline` |
| Signal layers | M1 to M7, M8 and M9 for power | signals on M2 to M7 (978.0 mm of wire), no router violation | run 24, `routing` |
| Scan chains | 16, lengths within one flop, lockups at clock changes | 739 to 740 flops, 2 lockup latches, traced on the routed database | run 24, `check_chains_routed` |
| Shift on the final netlist | every chain | 16 chains pass, 804 cycles at 10 ns | run 24, `shift_sim_final` |
| BIST on the final netlist | pass | bench passes on the final netlist, BIST run included (24 of 24 gate-level runs) | run 24, `gatesim` |
| Memory BIST | March C- on all ten macros through the TAP | every macro passes on RTL and on the final netlist; a single faulty macro shows its own fail bit only | bench `test=bist`, `test=bist_fault`, `gatesim` |
| Idle power | <= 15% of the workload's standard-cell power | 7.0% (1.266 mW against 18.004 mW, TT, extracted parasitics) | run 24, `idle_power` |
| Gated flops | >= 90% | 98.3% (11,633 of 11,836) | run 24, `idle_power` |
| SLVT share | <= 35% of cells | 0% (2,213 LVT of 74,760 cells) | run 24, `check_cells` |
| Hold buffers | < 8% of cell area | 7.68% (8,245 cells) | run 24, `check_cells` |
| Static IR drop | <= 2.4% at the workload's power (3% at 1.25 times) | 1.58% (11.1 mV) on VSS and 1.53% (10.7 mV) on VDD at 54.22 mW (macros at 3 mW each) | run 24, `power`, `ir` |
| DRC | kit deck, no class beyond a stock block's | none beyond a stock block's | run 24, `drc` |
| LVS | every pin on its net | passes (the kit has no LVS deck: metal and vias traced to the cells' pins) | run 24, `lvs` |
| Equivalence and crossings | proved; every crossing listed | final netlist equal to the synthesized one and to the RTL (scan pins at 0; 11,922 of 11,922 register next states, 348 of 348 outputs); 23 of 23 crossing items | run 24, `equiv`, `rtl`, `crossings` |
| Coverage | 90% of lines and branches | 99.9% of lines (812 of 813), 99.8% of branches (428 of 429) | run 24, `coverage` |
| Mutants | 85% of 30, 70% of 20 in control logic | pass (93.3%, 100%); two survivors: a lane's busy term with `line_valid_q` stuck at 1, which the sign-off bench cannot see and `make idle_gates_cases` fails on, and `u_regs.performed_q` set while idle with no request, which a side-by-side simulation of the register paths under swept resets found equivalent | commit 7556fee, `mutants`; run 24 `mutants` passes (28 of 30, 20 of 20) |
| Size | about 50,000 instances | 62,223 synthesized cells (56,129 without buffers and ties); 74,760 after routing | run 24, `size` |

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
