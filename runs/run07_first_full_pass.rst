2.6 First full pass to GDS
--------------------------

Run 7 is the RTL of commit 93a6eb5, built from synthesis to the hand-off database at eight threads. Two RTL changes
came from the reports of runs 5 and 6. The register read of ``cp_regs`` takes two cycles, the fence and queue words
being selected one cycle ahead of the read data register, because the 64-to-1 fence count multiplexer was the worst
placed path (-50.6 ps). The argument store's write-port registers run on the free clock with a load enable, because
the root gate of the argument store took ``argw_valid`` in its enable and missed by 114 ps after the tree, with the
port's 590 ps budget and the gate's early clock in one cycle. The flow's SDC now gives ``scan_en`` the 5.5 ns that
shift leaves it, in place of the 470 ps mission budget.

The front end gave these figures. The placed figures are with ideal clocks and estimated wires.

.. code-block:: text

   synthesis   58,955 cells, 53,142 without buffers, 11,816 flops (11,805 scan), 135 clock gates
   floorplan   die 263.682 x 175.770 um, 54.0% utilization
   placement   flow setup WNS -5.7 ps TNS -80.0 ps, hold +13.1 ps, 55.8% utilization
               func, bist, tap  setup WNS -4.6 ps TNS -14.7 ps
               shift, capture   setup WNS +285.5 ps
   scan        16 chains of 737 or 738 flops, 2 lockup latches (chain 10: core_clk 612, reg_clk 88, tck 38)

The 367 ps of skew that run 6 reported was not skew. With both corners loaded, ``report_clock_latency`` gives the
earliest arrival of the fast corner and the latest of the slow one. A tree built on the database of run 5 and read
one corner at a time gave ``core_clk`` arrivals of 489 to 606 ps at SS (507 to 572 ps from the 5th to the 95th
percentile), and ``-balance_levels`` changed nothing. The tree script is therefore unchanged, and the flow's latency
reports now read the slow corner alone.

.. code-block:: text

   after clock tree and repair            after global route and repair
   setup WNS slow (ps)        -39.5       setup WNS slow (ps)        -48.7
   setup TNS slow (ps)       -343.2       setup TNS slow (ps)       -476.7
   hold WNS fast (ps)          -0.4       hold WNS fast (ps)          +5.0
   hold buffers      3006  3.16% of area  hold buffers     3186  3.31% of area
   clock buffers     1434  3.80% of area  clock buffers    1434  3.76% of area
   core_clk, reg_clk, tck mean arrival at SS: 565.8, 576.4, 569.6 ps after global route

Global routing ended with no overflow. M2 was at 44.3% of its resources, M3 at 39.1% and M4 at 40.5%, with 958 mm
of wire. The capacity taken off M2 and M3 was raised to 0.5 and 0.35, because M2 had held two thirds of the detailed
router's first-pass violations in run 6. The worst path after global route runs from ``scan_mode`` into the
asynchronous TAP group, which ``scan_mode`` holds in reset on the tester. Every sign-off mode holds ``scan_mode`` by
case analysis, so the path is one of the flow's SDC alone, where the pin is free at the 470 ps mission budget.

The tree of this run was also read under the shift constraints, where one tester source drives all three clocks.
At FF, ``rst_core_n`` into its synchronizer missed hold by 114 ps, and the register and BIST crossings by up to
30 ps. The flow's SDC makes the clocks asynchronous and so never repairs these paths. The ECO therefore runs in two
passes, hold under the shift constraints first and then setup and hold under the flow's SDC.

Detailed routing ran on M2 to M7 at eight threads. Its first iteration took 51 minutes and left 22,851
violations, and a second iteration had reached only 20% after 16 minutes, so this pass stops after the first and
keeps the violations. The router's table after that iteration reads as follows.

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    307      0    219      0     51      0     30      0
   EOL                  0   1127      0    149      0    183      0     33      0      2      0      0
   Metal Spacing       35    504      0   1137      0    591      0    112      0     30      0     25
   Recheck             20   3877      0   2253      0    684      0    179      0     62      0     11
   Short                0   1545     52    340     17    556     20    110     16    136      7     23
   eolKeepOut           0   6717      0    552      0    988      0    135      0     15      0      0
   Total wire length = 817344 um, 822,349 vias

Counted in 25 um squares, the violations spread over the whole middle band of standard cells, at 500 to 1,000 a
square, and not at the macro pins or the channels between the rings. Two thirds of them are on M2, where the cells'
pins are reached. The cells sit at the placer's target density of 0.62 in that band, while the free core area as a
whole is only about one third filled, so the next run lowers the target density and spreads the pins before the
router's time is spent again. The ECO was not run on this database, because each of its passes reroutes the whole
design with the router's violations in it.

The final stage filled the rows (the first attempt stopped at DPL-0050, as repair had turned 2,337 cells to LVT and
the fill list held RVT fillers only), extracted parasitics and streamed the GDS. Under the flow's constraints with
extracted parasitics it read as follows.

.. code-block:: text

   cells (no taps or fill)               66149
   cell area (um2)                      9818.2
   LVT cells                              2337    3.5%
   hold buffers                           3186   3.31% of area
   setup WNS slow (ps)                   -35.9
   setup TNS slow (ps)                  -315.0
   hold WNS fast (ps)                     -3.7
   core_clk, reg_clk, tck mean arrival slow (ps)  520.5, 515.8, 533.0

The sign-off checks were run on this database in five groups side by side, the timing and logic groups on the
routed database before fill (the same netlist and wires) and the rest on the final one, with ``-D stage``. Their
results, and those of the own scripts on the final netlist, are listed below.

.. code-block:: text

   PASS  parasitics, corners, structure, equiv, rtl, crossings, gatesim (24 of 24, BIST run included)
   PASS  placement, grid, lock, design, bench, goals, size
   N/A   antenna (the kit has no antenna rules), frozen, rebuilt, levels
   FAIL  slack        setup/func/SS -35.9 ps, u_mbist.bist_active_q_reg/QN to u_ring_q4.u_sram/wd_in[64]
                      setup/bist/SS and setup/tap/SS -25.4 ps, lane descriptor patch
                      hold/func/FF -3.7 ps (10 endpoints)
                      hold/shift/SS -102.9 ps, hold/shift/FF -94.1 ps, rst_core_n to u_reset_core.meta_q_reg/D
   FAIL  electrical   slew 0.403 ns against 0.32 ns on 7 pins at SS
   FAIL  lvs          1,247 shorts, from the router's violations
   FAIL  record       no runs/signoff.csv yet
   CHECK_CHAINS PASS  16 chains of 737 or 738 flops, 2 lockups, 2,084 hold buffers on scan links
   CHECK_CELLS PASS   SLVT 0%, hold buffers 3.31% of cell area
   CHECK_OUTLINE PASS die 263.682 x 175.770 um, macros and pins as placed
   FOURSTATE PASS, SHIFT PASS (16 chains, 802 cycles at 10 ns)
   IDLE_POWER PASS    idle 1.150 mW against 16.064 mW on the workload, 7.2%; 98.3% of flops gated
   PASS  macros, power (52.2 mW on the workload at TT, 36.1 mW of it in macros), ir (VDD 1.69%, VSS 1.50%)
   FAIL  routing      14,913 violations of the LEF rules
   FAIL  drc          712 markers in 16 rules beyond a stock block's, on 98 of the die's 486 windows
   not reported   clocks, sdc, constrained and exceptions on the routed database (the timing group's audit
                  had run for 50 minutes when this record was written); coverage, mutants and faults ran in CI
                  and earlier the same day, and pass

The setup miss in ``func`` is the fan-out of the BIST select register, which drives the multiplexers in front of
all ten macros and took a chain of ten buffers across the die. One register cannot serve that fan-out within a
cycle, so the next RTL change gives each macro pair its own copy of the select, and the mode constraints hold every
copy by case analysis. RTL freeze waits for that change. The hold misses in ``shift`` and ``capture`` and the slew
misses are the ECO's work, which this pass did not reach, and the LVS shorts and the DRC count follow from the
stopped route. The next run lowers the placement density, routes to the end and runs both ECO passes.
