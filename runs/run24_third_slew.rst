2.23 Slew rounds judged by the slowest pin, and a third slew round
------------------------------------------------------------------

Run 24 is the RTL of commit 1d0c15f, as run 23, with the flow of commit d4318f7: a global-route round that leaves
more clock pins over 60 ps at SS is kept when it takes the slowest clock pin down by more than 1 ps, and a third
slew round follows the second. It was built in a clean clone of commit d4318f7 by ``make signoff FLOW_THREADS=12
SIGNOFF_CORES=10 SIGNOFF_RECORD=1 ECO_REROUTE=0``, with the build folder of run 23 copied in first: the stages up to
the tree have inputs of the same content in both commits, so make kept them (their figures are run 23's, section
2.22.2), and it redid every stage from the first global-route session on, whose inputs changed. The locked limits
lay beside the clone, so ``lock`` was judged.

2.23.1 Why the flow changed
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 23 missed the clock-pin slew limit at TT on two registers of one lane record leaf net (68.1 and 67.9 ps). Its
last global route read 13 register clock pins over 60 ps at SS: the eleven at 60.6 to 63.8 ps met 60 ps at TT once
routed, and only the two at 71.9 and 72.2 ps missed. Its second slew round had split that net and left the slowest
clock pin at 65.7 ps, on three other leaf nets with 18 pins over 60 ps (section 2.22.5), and was undone on that
count against 13. So the count of pins over 60 ps at SS ranks the rounds by a figure that does not decide the
routed check, while the slowest pin does. The judging now keeps such a round, and a third slew round splits the
nets that the second one's splits and moves leave slow; the repair session judges it by the same rule.

2.23.2 Global route
~~~~~~~~~~~~~~~~~~~

The rounds at global route, each read by the next session on its result (port registers over their limit, register
clock pins over 60 ps at SS with the slowest of them, worst port register at SS):

.. code-block:: text

   the tree (6_cts)    214 over, 113 slow pins (160.9 ps), 76.9 ps
   clock round 1       53, 49 (106.5 ps), 62.5 ps
   clock round 2       0, 25 (191.6 ps), 48.6 ps
   slew round          0, 11 (66.5 ps), 49.2 ps; judged with the gate round
   gate round          0, 13 (72.2 ps), 49.5 ps; the pair kept against clock round 2
   second slew round   0, 18 (65.7 ps), 49.4 ps; kept on the slowest pin (run 23 undid it on the count)
   third slew round    0, 0 (59.3 ps), 44.7 ps; kept. It split leaf 13 of g_lane[0].u_lane.desc_clk (two
                       groups) and leaf 5 of g_lane[2].u_lane.lane_clk_regs (one), and moved the record_clk leaf
                       buffer of g_lane[3].u_lane.u_queue0 from (210.2, 96.7) to its sinks at (243.1, 82.8) um

Up to the pair the counts and port-register figures are run 23's, as the rounds are the same; the judging rule
first acts on the second slew round. After the repair sessions:

.. code-block:: text

   repair session      74,644 cells, setup WNS -43.6 ps at SS (fill_tag[1] into u_fetch.intake_tag_q[1]_reg, an
                       input path through two hold buffers), hold WNS -23.9 ps at FF (u_fetch.wr_data_q[76]_reg into
                       u_ring_q0.u_sram/wd_in[76]), 8,121 hold buffers (7.57% of area)
   shift, capture,     96, 3 and 1 hold buffers
   bist sessions
   last global route   74,772 cells, 10,849.2 um2, setup WNS +5.1 ps at SS (TNS 0), hold WNS +44.5 ps at SS and
                       +1.5 ps at FF (TNS 0), 8,245 hold buffers (7.68% of area), LVT 3.0%; core_clk mean 553.6 ps
                       at SS and 325.7 ps at FF; every port register within its limit (worst 45.0 ps at SS and
                       55.2 ps at FF, u_mbist's port register under u_gate_bist); no register clock pin over 60 ps
                       at SS

Against run 23's last global route (setup -5.0 ps, hold +3.1 ps at FF, 13 clock pins over 60 ps at SS, worst port
register 49.5 ps at SS and 42.0 ps at FF), the port register under the BIST clock gate moved from 39.7 to 55.2 ps
at FF, 3.6 ps inside the limit.

2.23.3 Detailed route and final stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   detailed route      0 violations (iterations 23,305, 2,215, 1,175, 22, 6, 6, seven of 1, 0), 978.0 mm of
                       wire, 65 min at twelve threads
   final stage         74,760 cells, 10,847.0 um2, setup WNS -4.2 ps at SS (TNS -4.2 ps,
                       u_fetch.intake_tag_q[7]_reg to u_ring_q4.wr_en_reg), hold WNS +38.3 ps at SS and +7.3 ps at FF
                       (TNS 0), 8,245 hold buffers (7.68% of area), LVT 2.9%; core_clk mean 515.6 ps at SS and
                       302.4 ps at FF

2.23.4 ECO
~~~~~~~~~~

.. code-block:: text

   ECO, shift pass     nothing to repair (hold +7.3 ps at FF under the shift constraints); no swap
   ECO, bist pass      nothing to repair (hold +10.4 ps at FF under the bist constraints); no swap
   ECO, flow pass      8 cells one flavor faster (R to L) in one round: setup WNS +10.0 ps at SS (TNS 0,
                       u_mbist.pass_q_reg to u_mbist.ring_miss_q[0]_reg); hold +38.3 ps at SS and +7.3 ps at FF;
                       no new cell, no reroute, 0 router violations

The ECO stage has 74,760 cells (2,213 LVT, 3.0%) and 10,847.0 um2. No pass needed a new cell, so
``ECO_REROUTE=0`` changed nothing here.

2.23.5 Sign-off
~~~~~~~~~~~~~~~

The run's ``make signoff`` judged the ECO stage with ``--record``, with the locked limits beside the clone. It gives
SIGNOFF FAIL with 28 checks passed, and ``frozen``, ``antenna``, ``rebuilt`` and ``levels`` had nothing to judge.
The two checks that failed, ``clocks`` and ``record``, failed only on their pending rows, run 23's, which had
nothing failing under them:

.. code-block:: text

   clocks   55 of 56 items met; the one left is the pending row barrow_cp:clocks ("remove the row").
            Clock-pin slew at TT at most 47.0 ps in all five modes (u_argstore.write_data_q[77]_reg/CLK, limit
            60 ps), 0 of 11,838 pins over; every port register within its limit in every mode and corner, the
            worst u_mbist.bist_active_q_reg at 54.3 ps after the core_clk mean at FF and
            u_argstore.write_data_q[82]_reg at 53.6 ps at SS (limit 58.8 ps)
   record   only its pending row; with --record the run's 18 figures were written to runs/signoff.csv

Everything else passed: ``slack`` (99 of 99, worst setup +10.0 ps at SS from u_mbist.pass_q_reg to
u_mbist.ring_miss_q[0]_reg, worst hold +7.3 ps at FF from u_fetch.wr_data_q[194]_reg into
u_ring_q3.u_sram/wd_in[194]), ``electrical`` (31 of 31), ``crossings`` (23 of 23), ``equiv``, ``rtl`` (11,922 of
11,922 register next states and 348 of 348 outputs proved equal to the RTL), ``gatesim`` (24 of 24), ``drc``,
``lvs``, ``routing`` (0 violations, 0 opens of 77,552 nets), ``grid``, ``macros``, ``power`` (54.22 mW at TT on the
workload), ``ir`` (1.53% on VDD, 1.58% on VSS, limit 2.4%), ``goals`` (a die of 46,919 um2), ``mutants`` (28 of 30,
20 of 20 in control logic, the two survivors listed in the README), ``sdc``, ``constrained``, ``bench`` (17 of 17),
``lock`` (2 of 2) and the rest. The pending rows were then removed and the run's figures committed to
``runs/signoff.csv`` (commit e57cc35).

Own scripts of ``make signoff`` on the ECO stage, all eight passed:

.. code-block:: text

   check_chains_routed    pass (16 chains of 739 to 740 flops)
   check_cells            pass (LVT 3.0%, SLVT 0%, hold buffers 7.68%)
   check_outline          pass     shift_sim_final  pass (16 chains, 804 cycles)     fourstate_final  pass
   check_clock_slew       pass     11,983 clock pins at most 60 ps at TT: registers 47.0 ps, clock gates 36.0 ps,
                                   macros 26.1 ps, lockup latches 22.4 ps
   idle_power             pass (7.0% idle share, 1.266 mW of standard-cell power in the idle window; 98.3% of
                          flops behind a clock gate)
   handoff                pass (source commit d4318f7 with runs/signoff.csv changed by --record; GDS
                          148,753,916 bytes, netlist 9,768,373, SPEF 158,274,258)

2.23.6 Release 1.1
~~~~~~~~~~~~~~~~~~

With the pending rows removed and the run's figures committed to ``runs/signoff.csv`` (commit e57cc35, whose stage
inputs have the content of d4318f7), ``signoff run signoff/barrow_cp.toml --release -j 10 -D stage=10_eco`` on the
same build, with its own output folder, gave SIGNOFF PASS in 32 min: 30 checks passed, ``clocks`` 55 of 55 items
and ``record`` 20 of 20 (the run's figures against that file), and ``frozen``, ``antenna``, ``rebuilt`` and
``levels`` had nothing to judge.

``make handoff`` on the same build at commit e57cc35 then wrote the hand-off set anew, source commit e57cc35, work
tree clean: GDS 148,753,916 bytes, netlist 9,768,373, SPEF 158,274,258 (one extraction for every corner), with the
chain order, the LEF, Liberty at SS, TT and FF and the SDC of the five modes; handoff PASS.

Release 1.1 is this run's ECO stage. Its layout picture is ``runs/routed.png``, the final stage, whose wires the ECO
keeps.
