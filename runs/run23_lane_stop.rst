2.22 Parked request withdrawn at a stop, and a second hold repair at global route
---------------------------------------------------------------------------------

Run 23 is the RTL of commit 1d0c15f, which adds to the four mends of commit 1934cec the withdrawal of a fetch request
parked behind the presented one when its queue stops at END or in error, with the flow of commit e7174dc, whose last
global-route session repairs hold once more on its own routes. It was built from an empty build folder in a clean
clone of commit 83005e0 (which changes only documents after e7174dc) by ``make signoff FLOW_THREADS=12
SIGNOFF_CORES=10 SIGNOFF_RECORD=1 ECO_REROUTE=0``. A first build of the same clone, started by ``make cts
FLOW_THREADS=12`` and then that command, was stopped in its first iteration of detailed routing (23,223 violations) by
a shutdown of the machine; the second build, from an empty build folder after the restart, gave the same figures at
every stage up to the last global route, and its records follow. ``ECO_REROUTE=0`` stops an ECO pass before a reroute
of new cells, which has stopped on DRT-1231 in every run that tried it; a pass that meets its checks with flavor swaps
never reaches that step, so the setting changes nothing then.

2.22.1 Why the flow changed
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 22's routed database missed hold at FF by 19.7 ps from ``u_fetch.wr_data_q[23]_reg`` into
``u_ring_q1.u_sram/wd_in[23]``; its last global route had missed by 13.7 ps on the same path. Read on run 22's
routed database, the register's worst setup path (into ``u_ring_q6.u_sram``) has 613.4 ps of slack at SS, so setup
did not stop a hold buffer. The last global-route session's log shows its hold repair ending with only two
endpoints under 0 ps, neither of them on that register (WNS -34.7 ps on an argument port path that carries the
30 ps port margin, TNS -43.4 ps), and the slew repair and incremental route that follow it in the same session. A
hold repair run on run 22's last global-route database met both ring write-data endpoints within 10 iterations. The
session itself re-run with the change on run 22's ``7_grt_bist`` database gave, on the last global route, hold at FF
of -8.6 ps on ``u_argstore.write_addr_q[2]_reg`` (an argument port path, +21.4 ps without the port margin) instead of
-34.6 ps, setup -1.8 ps at SS as before, and 8,020 hold buffers instead of 8,013.

2.22.2 Up to the last global route
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   synthesis           62,233 cells (run 22: 62,449), 9,146.7 um2 of standard cells; 11,836 flops, 135 clock gates
   floorplan           54.2% on the fixed outline of 265.302 x 176.850 um
   placement           75,702 cells without taps, 9,948.4 um2, setup WNS -2.1 ps at SS (ideal clocks)
   scan                29 chains of 739 to 740 flops, 2 lockup latches
   tree                70,923 cells, 10,381.5 um2, setup WNS +30.0 ps at SS, hold WNS -93.4 ps at FF
                       (TNS -12,539 ps), 5,506 hold buffers

The rounds at global route (port registers over their limit, register clock pins over 60 ps at SS, worst port
register):

.. code-block:: text

   clock round 1       214 over, 113 slow pins, 76.9 ps (the tree: 6_cts)
   clock round 2       53, 49, 62.5 ps
   slew round          judged with the gate round
   gate round          0, 25, 48.6 ps
   second slew round   0, 13, 49.5 ps; undone after the repair session read 18 slow pins on it, so the
                       repair session ran again from the gate round

.. code-block:: text

   last global route    74,723 cells, 10,850.3 um2, setup WNS -5.0 ps at SS (TNS -11.9 ps), hold WNS +37.9 ps
                        at SS and +3.1 ps at FF (TNS 0), 8,151 hold buffers (7.59% of area), LVT 3.1%;
                        core_clk mean 548.7 ps at SS and 320.9 ps at FF; every port register within its limit
                        (worst 49.5 ps, argument inputs at SS); 13 register clock pins over 60 ps at SS

The worst hold path at FF on the last global route is ``fetch_ready`` into ``fetch_addr[22]_reg``, a core_clk input
path that carries the 30 ps port margin of the repair sessions, so +33.1 ps as sign-off reads it. In the last
session the first hold repair found 52 endpoints under its 20 ps margin and the second 17, and each left none under
0 ps.

2.22.3 Detailed route and final stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   detailed route      0 violations (iterations 23,223, 2,560, 1,353, 58, 1, 1, 0), 978.8 mm of wire, 69 min at
                       twelve threads
   final stage         74,711 cells, 10,848.1 um2, setup WNS -24.8 ps at SS (TNS -158.0 ps), hold WNS +23.8 ps
                       at SS and +8.5 ps at FF (TNS 0), 8,151 hold buffers (7.60% of area), LVT 3.1%; core_clk
                       mean 512.4 ps at SS and 299.4 ps at FF

Hold at FF stays met from the last global route to the final stage (+3.1 ps there on a port path with its 30 ps
margin, +8.5 ps here under the flow's constraints), where run 22 had lost it on the ring write data.

2.22.4 ECO
~~~~~~~~~~

.. code-block:: text

   ECO, shift pass     nothing to repair (hold +8.5 ps at FF under the shift constraints); no swap
   ECO, bist pass      nothing to repair (hold +9.9 ps at FF under the bist constraints); no swap
   ECO, flow pass      23 cells one flavor faster (R to L) in four rounds: setup WNS +5.0 ps at SS (TNS 0); hold
                       +23.8 ps at SS and +8.5 ps at FF; no new cell, no reroute, 0 router violations

The ECO stage has 74,711 cells (2,344 LVT, 3.1%) and 10,848.1 um2, as the final stage but for the swaps. No pass
needed a new cell, so ``ECO_REROUTE=0`` changed nothing here.

2.22.5 Sign-off
~~~~~~~~~~~~~~~

The run's ``make signoff`` judged the ECO stage with ``--record``, in the clone, where the command finds no locked
limits, so ``lock`` had nothing to judge. It gives SIGNOFF FAIL: 26 checks passed, three failed, and ``lock``,
``frozen``, ``antenna``, ``rebuilt`` and ``levels`` had nothing to judge.

.. code-block:: text

   clocks   slew/MODE/TT in all five modes: 68.1 ps (at most 60), g_lane[0].u_lane.u_queue0.record_q[119]_reg/CLK;
            2 of 11,838 pins over; 50 of 55 items met
   slack    only its pending item: nothing fails under the row barrow_cp:slack (run 22's hold misses), so the row
            must go; 99 of 100 items met, worst setup +5.0 ps at SS (u_fetch.intake_tag_q[7]_reg to
            u_ring_q4.wr_en_reg), worst hold +8.5 ps at FF (u_fetch.wr_data_q[221]_reg to
            u_ring_q3.u_sram/wd_in[221]), in func and shift alike
   record   only its pending item: with --record the run's figures are written to runs/signoff.csv in the clone,
            so nothing fails under the row barrow_cp:record

So the layout of the mended RTL meets setup and hold in every mode and corner, and misses the clock-pin slew limit
on two registers. The two pins are the far group of the leaf net ``clknet_4_10__leaf_g_lane[0].u_lane.u_queue0.record_clk``:
its driver, ``clkbuf_4_10__f_g_lane[0].u_lane.u_queue0.record_clk`` (BUFx16f, L flavor), stands at (212.8, 100.8) um
between two groups of its eight SDFHx1 sinks, six 39 to 49 um away to the south-east (up to 55.5 ps at TT) and two
41 um away to the north-east (``record_q[115]`` and ``record_q[119]``, 67.9 and 68.1 ps). The tree stage built the
net so, and no round moved it: the first slew round measured it under 60 ps at SS and under the far-sink distance of
50 um; the second slew round split off its south-east group (a buffer beside the driver) and moved the argument
bank 0 data leaf buffer to its sinks, but the repair session then read 18 register clock pins over 60 ps at SS on
the second slew round's database against 13 on the gate round's, so the round was undone. The last global route
read the net's seven far sinks at 61.6 to 72.2 ps at SS (seven of its 13 slow pins). On the ECO stage's extraction
at TT, the driver as BUFx16f of the SL flavor reads 67.0 ps, BUFx24 of the L flavor 66.5 ps and of the SL flavor
65.9 ps, so no swap of the driver meets the limit: the far pair needs a buffer of its own and a reroute.

``clocks`` met everything else: every port register within its limit in every mode and corner (the worst,
``u_argstore.write_data_q[82]_reg``, 58.3 ps after the core_clk mean at SS; limit 58.8 ps). ``electrical`` (31 of
31), ``crossings`` (23 of 23), ``equiv``, ``rtl``, ``gatesim`` (24 of 24 gate-level runs, the BIST runs among
them), ``drc``, ``lvs``, ``routing``, ``grid``, ``macros``, ``power`` (54.23 mW at TT on the workload), ``ir``
(1.50% on VDD, 1.59% on VSS, limit 2.4%), ``goals`` (a die of 46,919 um2), ``mutants`` (the two survivors listed
in the README), ``sdc``, ``constrained``, ``bench`` (17 of 17) and the rest passed.

Own scripts of ``make signoff`` on the ECO stage:

.. code-block:: text

   check_chains_routed    pass     check_cells      pass (LVT 3.1%, hold buffers 7.60%)
   check_outline          pass     shift_sim_final  pass     fourstate_final  pass
   check_clock_slew       FAIL     2 register clock pins over 60 ps at TT, the two above (68.1 and 67.9 ps);
                                   clock gates at most 39.0 ps, macros 26.1 ps, lockup latches 22.7 ps
   idle_power             pass (7.0% idle share, 1.263 mW of standard-cell power in the idle window)
   handoff                pass (source commit 83005e0, work tree clean; GDS 149,709,620 bytes, netlist
                          9,764,858, SPEF 160,190,047)

After the sign-off, a global route of the second slew round's own database (``7_grt_slew2``, routed as a repair
session routes its input, at eight threads) listed what that round left over 60 ps at SS: 18 register clock pins
on three other leaf nets, ``g_lane[0].u_lane.desc_clk`` (leaf 13, up to 65.7 ps), ``g_lane[2].u_lane.lane_clk_regs``
(leaf 5, up to 63.0 ps) and ``g_lane[3].u_lane.u_queue0.record_clk`` (up to 61.0 ps), each under 60 ps before the
round; the two nets that it split were no longer among them. So the round took the worst register clock pin at SS
from 72.2 to 65.7 ps and was undone on the count alone, while on this run's routed database the pins at 61.6 to
63.8 ps at SS on the last global route read at most 55.5 ps at TT and only the net at 71.9 to 72.2 ps missed.

2.22.6 What is open
~~~~~~~~~~~~~~~~~~~

The mended RTL of commits 1934cec and 1d0c15f has no sign-off yet. Its layout meets timing, every electrical and
physical check and every own script but the clock-pin slew on the two registers above, which needs a new cell. The
ECO's reroute of new cells has stopped on DRT-1231 in every run that tried it, so the next layout has to leave that
net within the limit before detailed routing: the slew rounds at global route let a net stand whose sinks lie in two
groups on opposite sides of its driver, each just inside the far-sink distance, and the judging of the second slew
round, which counts pins over 60 ps at SS and weighs not how far over they are, undid the split that would have served
it. ``signoff/pending`` holds the ``clocks`` miss with these figures, and the ``record`` row stays, since
``runs/signoff.csv`` keeps release 1.0.1's figures until a sign-off run passes; run 22's ``slack`` row is gone, since
its hold misses do not occur in this layout. The layout picture of the final stage is ``runs/run23_final.png``.
