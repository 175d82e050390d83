2.9 Hold after the tree
-----------------------

Run 10 is the frozen RTL of commit 2ec433d built from an empty build folder at twelve flow threads. It is the first
run with the five complex gates kept out of synthesis, the sparse M1 and M2 rail cuts and the ``scan_mode`` gate on
each chain end (section 2.8.3). Synthesis to scan ran with the flow of commit 1a1d3c8, whose files for those stages
are the same as at the end of this run. The tree and global route were run three times, and each stop below led to
a change of the flow. The stages that follow a change were built again by make from the stage before them.

.. code-block:: text

   synthesis   61,553 cells, 9,039.1 um2 (55,146 without buffers), 1 min
   placement   setup WNS -6.5 ps, TNS -10.4 ps, 55.8% utilization, 17 min
   scan        16 chains of 738 or 739 flops, 2 lockup latches, 16 scan_mode gates at scan_out, 0.3 min

The first try repaired hold after the tree in every mode on the placement estimate: under the flow's constraints in
the tree session, then under ``shift`` and ``capture``, then under the flow's constraints again. ``shift`` found
2,603 endpoints below its 20 ps margin, the worst ``rst_core_n`` into ``u_reset_core.meta_q_reg`` at -181.2 ps. The
report of its paths shows why. The tree hangs the reset synchronizer, which sits beside its port at the die's south
edge (95, 2 um), on a leaf about 220 um away, behind a chain of fifteen delay buffers and a repeater, so its clock
arrives 170 ps after the reference register that the port budget counts from. Of the endpoints, 1,077 were data
inputs of core_clk registers fed by core_clk registers, 1,045 scan inputs, 269 port paths, 168 macro write-data pins
and 44 crossings between clocks. The 2,660 buffers of that pass
broke setup under the flow's constraints.

.. code-block:: text

   first try after the tree     setup WNS   hold WNS FF   hold buffers
   tree session (flow)          +19.6 ps    +4.9 ps       6,255, 6.09% of cell area
   after shift and capture      -151.2 ps   -             about 8,900
   after the last flow pass     -31.0 ps    +5.2 ps       8,917, 8.49% of cell area (limit 8%)

Its global-route session then stopped with EST-0104 at the first timing query after the fetch intake gate was moved
up four buffers of its chain inside an incremental route. The tree stage now repairs hold only between registers
under the flow's constraints. Port paths are excluded from that repair, since the clock corrections at global route
move their gates, and the test modes wait for global route as before.

.. code-block:: text

   tree stage (second try)      setup WNS +28.6 ps, 70,193 cells, 10,286.1 um2
                                hold buffers 5,427, 5.32% of cell area
                                hold WNS -67.4 ps at FF on the port paths that wait for global route
                                10 min at twelve threads, against 17 min without hold repair in run 9

A trial of the clock corrections on the first try's tree found two more faults. Chain buffers were looked up by
pattern, and a name with escaped brackets (``clkbuf_leaf_14_g_lane\[1\].u_lane.desc_clk``) matched nothing: the
split buffers beside such drivers were left with their inputs unconnected, 15 of 29. Pins are now found by their
exact names, and a missing one stops the session. The skip of a late gate was counted by the 20.6 ps step of an added
delay buffer, while the tree's chain buffers are its large ones. The intake gate skipped four for +87.5 ps and came
out at -48.7 ps. The skip now takes the number of buffers whose measured delay comes nearest the offset. A second
full route in the same session kept the old routes of the cells that legalization had moved (1,001 EST-0026
warnings), so each round of corrections is now a session of its own that routes its database whole before it
measures.

Port-register arrival against the core_clk mean at SS, in ps, by the clock gate above the registers, on global-route
parasitics:

.. code-block:: text

   gate                  registers   tree           after round 1   after round 2
   fetch intake          266         +45.1 +65.6    +7.1 +27.6      +18.2 +39.2
   fill write            54          -13.0 +19.0    -7.9 +54.9      -8.4 +13.6
   dispatch output       256         -32.3 -5.2     -5.3 +10.3      -6.5 +14.4
   ungated (root)        145         +7.1 +97.8     +11.5 +127.1    +11.3 +56.9
   BIST                  1           +47.5          +16.0           +6.7
   over 58.8 at SS       -           11             1               0
   over 58.8 at FF       -           1              1               1

Round 1 moved the intake gate up two chain buffers (+3.1 ps left by the measured delays), the BIST gate up two, gave
the dispatch output and stage gates one delay buffer each, and split 16 slow clock nets with the new buffer beside
its driver. Round 2 moved the BIST gate up one more buffer. The register left over the limit is
``u_reset_core.rst_q_reg``, +56.9 ps at SS and +65.4 ps at FF. Clocked from the net above its leaf, it is fed over
the same 220 um, and the moves cannot bring its clock closer. Its fix is a leaf near the synchronizer, which the
tree's clustering does not give it.

The route stage then stopped at once with DRT-0222: the chain buffers that a moved gate skips drive nothing, and
the global router gives such a net no guide. The route stage now removes buffers that drive nothing before it
routes (four in this run: three chain buffers and one split buffer whose register had moved).

The repairs at global route, each on its own global-route parasitics:

.. code-block:: text

   session                      before                      after                         time
   clock round 1                -                           -                             5.5 min
   clock round 2                -                           -                             5 min
   repair (flow constraints)    hold -46.8 ps, 1,424 ends   setup -8.9 ps, hold +4.0 FF   27.5 min
   shift                        hold -122.0 ps              hold +19.4 ps, 74 buffers     1.3 min
   capture                      hold +19.4 ps               hold +20.0 ps                 1.2 min
   flow again                   setup -44.7 ps              setup +20.3 ps, hold +20.0    2.3 min
   global route                 0 overflow, 1,089 mm of global wire, M2 55.2%, M3 47.7%

Global route took 43 minutes, against 2 h 24 min in run 9, and ended with 72,630 cells (10,599.2 um2, 4.3% LVT, no
SLVT) and 7,006 hold buffers (6.67% of cell area). Each mode read on that database with its own constraints:

.. code-block:: text

   mode      setup SS (ps)   hold SS (ps)   hold FF (ps)   TNS FF (ps)
   func      +20.3           +32.0          +20.0          0
   tap       +20.3           +32.0          +20.0          0
   shift     +120.0          +25.4          +20.0          0
   capture   +120.0          +25.4          +20.0          0
   bist      +20.5           +32.3          -5.1           -93.1

``bist`` misses hold on ``fill_data`` into ``u_fetch.intake_data_q``, since its port budgets count from a mean
arrival of its own and no pass read its constraints. Global route and the ECO now have a ``bist`` hold pass. This
run's global route was made before that pass, and its ECO has it.

2.9.1 Detailed route and final stage
------------------------------------

The route ran to the router's end at twelve threads and left no violation after seven iterations. This run is on a
different machine from runs 7 to 9 (synthesis took 1 minute and placement 17, against 32 in run 9), so its times
are not comparable with theirs one for one, while its violation counts are.

.. code-block:: text

   iteration           violations   elapsed    CPU        peak memory
   0                   22,168       15:53      3:01:11    22.4 GB
   1                   2,182        22:20      4:16:07    25.8 GB
   2                   1,088        10:31      1:57:48    25.8 GB
   3                   15           4:23       0:46:56    25.8 GB
   4, 5 (guides)       2, 2         0:21       0:00:46
   6 (stubborn)        0            1:00       0:11:17
   total               0            54:31      10:14:09

The first iteration left as many violations as in runs 7 to 9 (22,851, 22,974 and 22,688), with the same share on
M2 (6,234 end-of-line keep-out, 3,179 recheck, 1,586 short, 1,061 end-of-line). Keeping AO221x1, AO32x1, AO33x2,
OA222x2 and OA33x2 out of synthesis and repair did not lower that count, so those gates are not its cause. The
second iteration ended at 2,182 against 2,553.

.. code-block:: text

   final stage (flow constraints)   setup WNS +4.1 ps at SS
                                    hold WNS +14.0 ps at SS, -5.3 ps at FF (TNS -74.4 ps)
                                    72,626 cells, 10,598.1 um2, 4.3% LVT, no SLVT
                                    hold buffers 7,006 (6.67% of area), clock buffers 1,525 (3.63%)
                                    core_clk mean arrival 541.5 ps at SS, 310.7 ps at FF
   final stage time                 3 min

Setup lost 16.2 ps from global route, inside its 20 ps margin. Hold at FF lost 25.3 ps, against a gain of 2.6 ps in
run 9, all of it on port paths into the fetch intake registers (``fill_data`` and ``fill_tag`` into
``u_fetch.intake_data_q`` and ``intake_tag_q``). The mean arrival of core_clk fell 35 ps at SS and 19 ps at FF from
the global-route estimate, and the port budgets count from it.

2.9.2 ECO
---------

The ECO now makes three passes (shift, bist, flow). The first ECO run left the route's margins to its reroute: the
shift pass found 68 hold endpoints short at FF, swapped five cells and still missed by 5.3 ps, so it inserted and
resized 62 cells and routed again 124 nets. The router's first iteration on the whole die left 1,302 violations in
16 minutes and the second 1,029 in 15. In the third it stopped with DRT-1231 on ``u_fetch.wr_slot_q\[1\]_reg/SI``, a
pin without an access point on a net that the pass had not touched, after 53 minutes in all. ECO passes now also
route again the nets of every cell within 1 um of a new or resized cell. That change has not yet been run.

The ECO stage was then run with ``ECO_REROUTE=0``, swaps only, so that the session could still judge it:

.. code-block:: text

   pass    before                                  swaps        after                                  time
   shift   hold +14.0 ps at SS, -5.3 ps at FF      5 (L to R)   hold +23.7 ps at SS, -5.3 ps at FF     2 min
   bist    hold +35.3 ps at SS, -7.3 ps at FF      none         unchanged                              2 min
   flow    setup +4.1 ps, hold -5.3 ps at FF       1 (R to L)   setup +6.7 ps, hold -5.3 ps at FF      2 min

The hold misses are port paths whose cells are already R and hold buffers, so no swap can slow them. They need the
buffers that the reroute would have placed.

2.9.3 Sign-off of the ECO stage
-------------------------------

``make signoff`` with ``ECO_REROUTE=0`` judged the ECO stage: SIGNOFF OPEN, 27 checks passed, ``slack`` and
``clocks`` open on their pending rows, nothing failed. ``sdc`` passes 54 of 54 with the ``scan_mode`` gate, and its
pending row was removed.

.. code-block:: text

   mode              setup SS   setup TT   setup FF   hold SS   hold TT   hold FF
   func, tap, bist   +6.7       +165.2     +222.8     +33.4     +19.0     -5.8
   shift, capture    +130.0     +249.2     +313.8     +23.3     +15.2     -5.8

The hold miss is 37 endpoints in every mode (TNS -93.1 ps), ``fill_data`` and ``fill_tag`` into the intake
registers. Every port register lies within 58.8 ps of its mean in every mode and corner (run 9: 17 over). Clock-pin
slew at TT reaches 205.7 ps on ``u_reset_core.rst_q_reg/CLK``, 47 of 11,828 pins over 60 ps (run 9: 64).

.. code-block:: text

   electrical, sdc, constrained    pass (31, 54, 40 items)
   routing, drc, lvs               pass; 939.0 mm of wire, 863,666 vias
   ir, power                       1.71% (12.0 mV) at 53.8 mW
   cells                           72,626 placed, 10,598.1 um2, 57.8% utilization, 7,006 hold buffers (6.67%)
   mutants                         96.7% and 100% (control)
   own scripts                     check_chains_routed, check_cells, check_outline, shift_sim_final,
                                   fourstate_final and handoff pass; idle_power fails

``idle_power`` stopped inside its OpenSTA session with ``Error: stoll`` after it had counted the gated flops (11,539
on core_clk and 84 on reg_clk gated, 203 free). Its cause has not been read; the idle share of run 10 is unmeasured
and the check stands as a miss.

2.9.4 Stage times
-----------------

At twelve flow threads, second tries where a stage was run again: synthesis 1 min, floorplan and grid 0.2 min,
placement 17 min, scan 0.3 min, tree 10 min, global route 43 min, detailed route 55 min, final 3 min, the stopped
ECO reroute 53 min, ECO by swaps 6 min, GDS 0.2 min, views 3 min, sign-off command 70 min with the own scripts
beside it (hand-off 7.5 min). Without the stopped reroute, the run from an empty folder to the end of sign-off
comes to about 3 h 50 min.
