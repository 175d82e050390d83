2.10 Reset synchronizers, slew splits and port hold
---------------------------------------------------

Run 11 is the frozen RTL of commit 2ec433d built from an empty build folder at twelve flow threads, made by one
``make signoff FLOW_THREADS=12 SIGNOFF_RECORD=1``. Synthesis, floorplan and scan ran with the flow of commit 0cd51b6
and placement was made again under it, since the port constraints had changed (their content, not their values in
any sign-off mode). The tree ran with the flow of commit 0cd51b6. Global route was stopped once after its second
round of clock corrections (see below) and made again from the tree with the flow of commit 515f466, which is the
flow of every later stage. Synthesis, placement and scan gave the same figures as run 10.

Changes against run 10, each from a miss of run 10:

- Each reset synchronizer is moved to the centroid of its clock's registers ahead of the tree. Run 10's tree fed
  ``u_reset_core`` from a branch about 220 um away, and its clock pin reached 205.7 ps of slew at TT.
- A clock net whose sinks form one group far from its driver is split too, and a third session at global route
  makes only the slew splits that the second round's moves call for. A fourth moves clock gates only.
- The global-route repairs under the flow's and ``bist``'s constraints ask the core_clk input paths for 30 ps of
  hold beyond the 20 ps margin of every path (run 10 lost 25.3 ps at FF on them in routing).
- The ECO's route runs again after DRT-1231, with the nets of the named cell, up to three routes.
- ``idle_power``: the cut of each activity dump gives every signal a new code that does not start with ``#``. The
  failure of run 10 (``Error: stoll``) was OpenSTA's dump reader taking the code ``#x*`` of a real-valued bench
  signal for a time stamp. It was found on a netlist written from this run's global route, with and without the
  change (section 2.10.4).

.. code-block:: text

   synthesis   61,553 cells, 9,039.1 um2, 48 s
   placement   setup WNS -6.5 ps, TNS -10.4 ps, 55.8% utilization, 16 min
   scan        16 chains of 738 or 739 flops, 2 lockup latches, 12 s

2.10.1 Tree and global route
----------------------------

The synchronizers moved from the south edge, ``u_reset_core`` from (94.4, 2.2) and (95.3, 2.4) um to the core_clk
register centroid (136.5, 88.7) um, and ``u_reset_reg`` from (98.8, 2.4) and (241.1, 3.2) um to the reg_clk
centroid (223.7, 4.1) um. No synchronizer was among the port registers over the limit at the tree or after it.

.. code-block:: text

   tree stage   setup WNS +22.0 ps, 70,117 cells, 10,280.2 um2, hold buffers 5,360 (5.25% of cell area)
                hold WNS -95.1 ps at FF on the port paths that wait for global route, 7.7 min

The first try of global route split single far groups with the new buffer hung beside the driver, as for the
groups of a split net. On ``net28620`` the driver was a repeater of a long core_clk trunk (``wire28622``), and the
split took that repeater's place: the fetch intake registers below the trunk came about 20 ps later, up to 61 ps
after the mean at FF (limit 58.8 ps) on the estimate of the second round. Global route was stopped there, a lone
group's buffer now stays below its driver, and a fourth session moves clock gates only.

Port-register arrival against the core_clk mean, ``l2_in`` (fetch intake and fill write gates), min and max in ps,
each on the global route of the session that measured it:

.. code-block:: text

   measured after            SS              FF              registers over 58.8 ps
   tree                      -15.2 .. +58.1  -10.4 .. +51.1  2 (the BIST gate's register)
   round 1                   -15.0 .. +47.7  -10.5 .. +51.9  0
   round 2                   -18.0 .. +25.5  -12.2 .. +25.8  0
   slew round                -18.0 .. +25.5  -12.2 .. +25.8  0
   gate round (repair)       -16.5 .. +38.6  -11.7 .. +48.4  0

Round 1 split 17 slow clock nets and moved the intake gate up one buffer of its chain (+46.0 ps, -3.1 ps left) and
the BIST gate up three (+65.7 ps, +8.3 ps left); round 2 split 4 nets, moved the intake gate up one more buffer and
gave the dispatch stage gate a delay buffer. The slew round found no clock net over 60 ps at SS. The gate round moved
the BIST gate up two buffers (+36.5 ps, -3.9 ps left). Each session routes its database whole, and the last two rows
show that the intake registers moved by up to 22 ps at FF between two routes with only the BIST gate changed.

2.10.2 Repairs at global route
------------------------------

Each session on its own global-route parasitics. Hold figures under the flow's and ``bist``'s constraints include
the 30 ps asked of the core_clk input paths, so a port path shown at -10 ps holds +20 ps without it.

.. code-block:: text

   session                      before                       after                              time
   clock round 1, 2             -                            -                                  5.0, 6.0 min
   slew round, gate round       -                            -                                  4.7, 4.4 min
   repair (flow constraints)    setup -64.5 ps, hold -107.7  setup -34.8 ps, hold -15.5 FF      37.5 min
                                                             (1,671 hold endpoints found)
   shift                        hold -79.8 ps                hold +17.7 ps, 106 buffers         1.4 min
   capture                      hold +17.7 ps                hold +20.0 ps, 1 buffer            1.3 min
   bist                         setup -128.3, hold -17.4     setup -128.3, hold -9.2            1.4 min
   flow again                   setup -133.9, hold -10.0     setup -15.8 ps, hold -10.0 FF      3.0 min
   global route                 0 overflow, 1,091 mm of global wire

Global route took 65 minutes and ended with 73,236 cells (10,661.5 um2, 4.3% LVT, no SLVT) and 7,636 hold buffers
(7.22% of cell area, run 10: 6.67%). Setup ends at -15.8 ps at SS (TNS -24.0 ps) on port paths: ``argw_data`` into
``u_argstore.write_data_q`` and ``fetch_ready`` into ``fetch_addr``. The paths show why. Under the flow's
constraints the core_clk input budgets count from a reference register that arrives at 609.2 ps at SS and 301.3 ps at
FF (early), while the fetch intake registers arrive at 558.2 ps at SS (early) and 386.0 ps at FF (late): their
clock passes nine LVT delay buffers ahead of an RVT clock gate, while the reference passes two RVT gates, and the two
kinds of cell scale differently between the corners. A hold path into those registers needs about 115 ps of delay
at FF with the 50 ps of margin, and hold buffers that give it take about 430 ps at SS, where the setup budget leaves
about 390. With 30 ps asked beyond the 20 ps margin, the hold repair filled each such path to the setup limit, and
the shift pass's hold buffer on ``fetch_ready`` (145 ps at SS) took func setup to -133.9 ps before the last pass.
The 30 ps on the input paths was therefore too much for this tree. The margin that fits both checks on these paths
is about 10 to 15 ps, or the intake gate's chain built from the same kind of cells as the rest of the tree.

2.10.3 Detailed route, final stage and ECO
------------------------------------------

.. code-block:: text

   iteration           violations   elapsed
   0                   21,925       15:51
   1                   2,203        23:27
   2                   1,122        10:51
   3                   10           4:14
   4 and later         0            about 1 min
   total               0            55:46, 942.4 mm of wire, 870,270 vias

.. code-block:: text

   final stage (flow constraints)   setup WNS -22.5 ps at SS (TNS -54.8 ps)
                                    hold WNS +39.7 ps at SS, +10.3 ps at FF
                                    73,231 cells, 10,659.8 um2, 4.3% LVT, no SLVT
                                    hold buffers 7,636 (7.22% of area), clock buffers 1,533 (3.65%)
                                    core_clk mean arrival 546.3 ps at SS, 314.4 ps at FF
   final stage time                 3.3 min

Setup lost 6.7 ps from global route to the routed database. Hold at FF reads +10.3 ps under the flow's constraints,
where global route read -10.0 ps with the 30 ps asked of the input paths included. The core_clk mean arrival fell
37.1 ps at SS and 19.8 ps at FF from the global-route estimate, as in run 10.

The ECO needed no new cell and no route:

.. code-block:: text

   pass    before                                         swaps         after                              time
   shift   nothing to repair                              none          unchanged                          1.7 min
   bist    nothing to repair (hold)                       none          unchanged                          1.7 min
   flow    setup -22.5 ps, hold +39.7 SS, +10.3 ps FF     11 (R to L)   setup +5.1 ps, hold unchanged      1.9 min

The DRT-1231 retry of the ECO's route and the neighbour reroute were therefore not exercised in this run.

2.10.4 Sign-off of the ECO stage
--------------------------------

``make signoff`` judged the ECO stage: SIGNOFF FAIL, 27 checks passed, ``slack`` failed and ``clocks`` open. The
one failed item of ``slack`` was its pending row, which the command refuses once nothing fails under it: every
timing item of every mode and corner passed. The row was removed and the sign-off command was run once more on the
same build (``signoff run`` with the flags of ``make signoff``, at fourteen jobs); no stage was built again. It
gave SIGNOFF OPEN: 28 checks passed (``slack`` 99 of 99 items), ``clocks`` open, nothing failed.

.. code-block:: text

   mode              setup SS   setup TT   setup FF   hold SS   hold TT   hold FF
   func, tap, bist   +5.1       +172.8     +232.2     +39.7     +27.2     +10.3
   shift, capture    +128.7     +249.6     +314.6     +39.7     +27.2     +10.3

Setup and hold TNS are 0 in every mode. Every port register lies within 58.8 ps of its clock's mean in every mode and
corner. Clock-pin slew at TT reaches 87.9 ps on ``fetch_addr[43]_reg/CLK``, with 23 of 11,828 pins over 60 ps
(run 10: 205.7 ps on the reset synchronizer, 47 pins); that is the only open item. The slew round at global route
found no clock net over 60 ps at SS on global-route parasitics, so those estimates read these routed leaf nets low;
its threshold was not lowered in this run.

.. code-block:: text

   electrical, sdc, constrained    pass (31, 54 items)
   routing, drc, lvs               pass; 942.4 mm of wire, 870,270 vias
   ir, power                       1.71% (12.0 mV) at 54.0 mW
   cells                           73,231 placed, 10,659.8 um2, 4.3% LVT, no SLVT, 7,636 hold buffers (7.22%)
   mutants                         pass; one survivor (a lane's busy term with line_valid_q stuck at 1)
   own scripts                     check_chains_routed, check_cells, check_outline, shift_sim_final (16 chains,
                                   803 cycles), fourstate_final, idle_power and handoff pass

``idle_power`` on the ECO netlist with its extracted parasitics: idle share 6.9% of the workload's standard-cell
power (1.230 mW against 17.757 mW at TT), 98.3% of flops behind a clock gate (11,623 of 11,826).

2.10.5 Stage times
------------------

Twelve flow threads, from an empty build folder:

.. code-block:: text

   synthesis 0.8 min, floorplan and grid 0.2, placement 16.0, scan 0.2, tree 7.7
   global route 64.7 (clock rounds 5.0, 6.0, slew round 4.7, gate round 4.4, repair 37.5, test modes 4.1, flow 3.0)
   detailed route 55.8, final 3.3, ECO 5.3 (three passes, swaps only), GDS and views 3.0
   sign-off 32.2, with the own scripts beside it (handoff 8.6, idle_power 5.2)
   total about 3 h 10 min, not counting the stopped first try of global route (about 14 min)
