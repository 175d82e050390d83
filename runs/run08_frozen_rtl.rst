2.7 Frozen RTL, spread placement, full route
--------------------------------------------

Run 8 is the frozen RTL of commit 2ec433d, built by one ``make signoff`` from an empty build folder at twelve flow
threads (``FLOW_THREADS=12``, sign-off at fourteen). It differs from run 7 in four ways, each from a report of run
7. Each macro's multiplexer has its own copy of the BIST select register, because the one register that drove all
ten was the ``func`` setup miss (-35.9 ps). The flow's SDC gives ``scan_mode`` the shift budget of ``scan_en``,
since with the 470 ps mission budget it was the false worst path at global route. The placement density is 0.45 in
place of 0.62, because at 0.62 the cells filled the middle band and left the rest of the free core area empty.
The router runs to its own limit of iterations, and the ECO's flow pass also repairs slew and capacitance.

The front end gave these figures. The placed figures are with ideal clocks and estimated wires.

.. code-block:: text

   synthesis   61,310 cells, 54,757 without buffers, 11,826 flops (11,815 scan), 135 clock gates
   floorplan   die 265.302 x 176.850 um, core 260.982 x 172.530 um, 53.9% utilization
   placement   flow setup WNS -1.1 ps TNS -4.3 ps, 55.7% utilization (30 minutes)
   scan        16 chains of 738 or 739 flops, 2 lockup latches (chain 10: core_clk 612, reg_clk 88, tck 38)

Synthesis names each select copy after its wrapper's input (``u_ring_qN.bist_active_reg``,
``u_argstore.u_arg_bankN.bist_active_reg``), and the ``bist`` and ``tap`` constraints hold those names. The
copies cost 2,355 more synthesized cells than run 7 (1,615 without buffers); the macro multiplexers no longer share
one select. At 0.45 the placement covers the whole free area between the rings (the placed picture of this run).

.. code-block:: text

   after clock tree and repair            after global route and repair
   setup WNS slow (ps)         -0.7       setup WNS slow (ps)         -6.2
   setup TNS slow (ps)         -0.7       setup TNS slow (ps)         -8.2
   hold WNS fast (ps)          +2.5       hold WNS fast (ps)          -3.8
   hold buffers      3438  3.44% of area  hold buffers     4317  4.21% of area
   clock buffers     1533  3.85% of area  clock buffers    1533  3.75% of area
   core_clk, reg_clk, tck mean arrival at SS: 583.1, 584.3, 595.3 ps after global route

Global routing ended with no overflow, M2 at 55.9% of its resources, M3 at 49.7% and M4 at 43.6%. Before its
repair the global route read -107.5 ps (TNS -19,231 ps), against -159.3 ps in run 7; the worst path after repair
is the BIST comparator's OR tree from a lane's line register (-6.2 ps), with 48 ps of adverse skew.

The detailed router's first iteration took 40 minutes at twelve threads and left 22,974 violations, as many as the
first iteration of run 7 (22,851) with the cells at 0.62. Spreading the cells therefore did not lower the router's
first-pass count; two thirds of the violations are again on M2, most of them end-of-line keep-out between signal
wires (each counted three times in the router's report). The later iterations cleared them, and the route ended
clean after 2 hours 46 minutes (peak 34 GB):

.. code-block:: text

   iteration   0      1      2      3    4 (guides)  5 (guides)  6 (stubborn)
   violations  22974  2462   1241   16   1           1           0
   minutes     40     73     40     14   1           0.2         1.3
   wire        949 mm on M2 to M7, no wire on M1, M8 or M9

So the router's time goes into its first three iterations, which reroute every net, and not into a long tail. The
final stage filled the rows, extracted parasitics and streamed the GDS. Under the flow's constraints with extracted
parasitics it read as follows, before the ECO.

.. code-block:: text

   cells (no taps or fill)               69434
   cell area (um2)                     10298.1
   LVT cells                              2591    3.7%
   hold buffers                           4317   4.21% of area
   setup WNS slow (ps)                   -24.8
   setup TNS slow (ps)                  -232.7
   hold WNS fast (ps)                    -16.3
   hold TNS fast (ps)                   -225.6
   core_clk, reg_clk, tck mean arrival slow (ps)  546.8, 532.8, 547.2

The ECO's first pass (hold under the shift constraints) found 1,068 endpoints below its margin at its start, with
-87.7 ps on ``rst_core_n`` into its synchronizer, and repair met hold with 954 new or resized cells; 1,897 nets lost
their wires. Its detailed route, however, worked through the whole die again: its first iteration had reached 60%
after 28 minutes with 2,236 violations, at the pace of the full route's first iteration, so a pass would have taken
about as long as the route itself. The pass was stopped there, the ECO is not in this run, and the sign-off judges
the final stage (``make signoff SIGNOFF_STAGE=9_final``), in the same build folder.

The whole sign-off ran on the final stage at fourteen cores in 48 minutes (``make signoff SIGNOFF_STAGE=9_final``,
``SIGNOFF_RECORD=1``, which wrote ``runs/signoff.csv``), followed by the own scripts on the final netlist. Its main
lines, with the pending list of run 7 still in place:

.. code-block:: text

   PASS  lock, design, bench (17 of 17), coverage (99.9% lines, 99.8% branches), mutants (93.3%, control 100%)
   PASS  size, structure, equiv, rtl, crossings (22 of 22), gatesim (24 of 24, BIST run included)
   PASS  placement, macros, grid, power (53.8 mW at TT, 36.2 mW of it in macros), ir (1.51%, 10.6 mV)
   PASS  parasitics, corners (20 of 20), constrained (40 of 40), exceptions (3 of 3), goals, faults
   N/A   frozen, antenna (the kit has no antenna rules), rebuilt, levels
   OPEN  slack        setup func, bist, tap -24.8 ps at SS (29 endpoints); hold -16.3 ps at FF (84 endpoints);
                      shift and capture hold -88.3 ps at SS, -83.8 ps at FF (rst_core_n into its synchronizer)
   OPEN  electrical   slew over 0.32 ns on 24 pins at SS (worst 0.468 ns), 3 at TT and FF
   FAIL  clocks       core_clk port registers up to 107 ps from the mean at SS (limit 58.8 ps), 267 of 757;
                      clock-pin slew 122.7 ps at TT on 50 of 11,828 pins (limit 60 ps)
   FAIL  sdc          scan_in and scan_out carry a 470 ps budget in func, bist and tap, where the
                      specification gives them none (6 of 54 items)
   FAIL  routing, drc, lvs, record   only on their pending rows of run 7: nothing fails under them
   SIGNOFF FAIL (22 passed)

   CHECK_CHAINS PASS   16 chains of 738 or 739 flops, 2 lockups, 2,689 hold buffers on scan links
   CHECK_CELLS PASS    SLVT 0%, LVT 3.7%, hold buffers 4.21% of cell area
   CHECK_OUTLINE PASS  die 265.302 x 176.850 um, aspect 1.500, 53.9% at floorplan, 56.8% routed
   SHIFT PASS          16 chains, 803 cycles at 10 ns
   FOURSTATE PASS      400 core_clk cycles after reset, every control output known
   IDLE_POWER PASS     idle 1.203 mW against 17.590 mW on the workload, 6.8%; 98.3% of flops gated

With the pending rows of routing, DRC, LVS and the record removed, ``signoff run --only lvs,drc,routing`` on the same
stage gave PASS for all three (lvs 7 of 7, drc 3 of 3, routing 6 of 6). The misses of slack and electrical are those that the ECO's passes repair; clocks and sdc
were reported on a routed database for the first time (run 7's timing audit had not finished). The mutants check
passes with two survivors: a changed loop-active value in the branch that raises the loop-length error (by reading
the RTL the queue stays in ERROR until it is enabled again, which clears the value, so the mutant looks equivalent;
this was not proved), and the lane's busy term held at 1 by a stuck line-valid register, which only keeps a lane's
clock gate open and which no bench test observes.

2.7.1 Mutant survivors
~~~~~~~~~~~~~~~~~~~~~~

The two survivors were taken up again on the same frozen RTL, which did not change.

The changed loop-active value is not equivalent. A queue that stops on a bad LOOP length keeps its loop flag set
until the next enable clears it, and in the first cycle of that restart it hands the fetch its loop start as the
free pointer in place of its head. When the two differ in ring fullness, the restarted queue sends its first fetch
request one cycle early. The control case therefore ends with timed restarts. After a core reset every queue stops
on END at head 1 and is restarted three times, once on END and twice on a LOOP of length 0, and every restart must
send its first fetch request in the same cycle after the reg_clk edge that takes the enable write. On the RTL and
on the synthesized and final netlists of this run each restart takes 8 cycles. With the mutant, queue 5 takes 7
cycles to restart from the error, and the control run fails.

The busy term held at 1 keeps the clock gate of lane 2 open, which no port can show. With the gate closed, every
register behind it would load its own value. The queues are stopped or idle with no line, read, redirect or
request pending, their enables have settled, the lane's port registers are empty, and the gates of the line,
record and descriptor registers are closed. The one input that the gate's enable does not cover is an argument
response. The argument store sends it two cycles after a grant, and a granted queue keeps its line valid, and so
the gate open, until the record arrives. A model check of ``cp_lane`` (SymbiYosys with ABC's PDR, from a start of
zeros) proved this hold condition in every reachable state, with the response timing of ``cp_argstore``, a BIST
flag that holds until reset and ``scan_en`` low as the lane's environment. The same check fails without the
response timing, and with ``line_valid_q`` taken out of the busy term.

``make lane_hold_proof`` reruns this check from the repository, with the hold condition bound into the unmodified
``cp_lane`` and ``cp_lane_queue``. It passes only when PDR proves the condition and a cover run reaches a granted
argument response and the lane gate closing after one. ``make lane_hold_cases`` passes only when its three bad inputs
fail. Without ``line_valid_q`` in the busy term or without the response timing the proof fails, and with an argument
store that never grants both covers stay unreached. On the frozen RTL of this run, at two threads, the proof took 208
s (158 to 208 s over five runs on a shared machine) with the 16 s cover beside it, and the cases took 32 s. Both
targets run in ``make ci``, and neither is part of the sign-off. The environment that the check assumes was read from
the RTL, not proved.

``signoff run signoff/barrow_cp.toml -j 4 --only lock,design,bench,mutants`` on the new bench drew the same
mutants as the run:

.. code-block:: text

   PASS  bench     17 of 17
   PASS  mutants   96.7% (29 of 30, 2 more proved equivalent), control 100% (20 of 20, 2 more)
                   survivor: the busy term of lane 2, queue 0, held at 1 (cp_lane_queue.sv, line 543)

The coverage check of a CI run on the new bench gave 99.9% of lines and 99.8% of branches, as before. The gatesim
check was not rerun. The control run alone passes on the synthesized and final netlists of this run, from random
starts and from all ones.
