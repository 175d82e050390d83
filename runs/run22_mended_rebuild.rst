2.21 Mended RTL from an empty build folder on a new machine
-----------------------------------------------------------

Run 22 is the mended RTL of commit 1934cec with the flow of commit f160af2, built from an empty build folder on a
new machine of the same kind, in a clean clone of commit 6a3e226 (whose commits after f160af2 change only records and
documents, so that every stage has the same inputs), by ``make eco FLOW_THREADS=12``; the ``make signoff FLOW_THREADS=12
SIGNOFF_RECORD=1 SIGNOFF_CORES=10`` that was to follow in the same clone did not run (section 2.21.3). The build folders of runs 20 and 21 were gone with their
machine, so nothing was copied in.

2.21.1 Up to the last global route
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every figure that the flow prints up to the last global route is that of run 21 (and up to the tree stage, of run 20): 62,449 synthesized cells,
54.2% at floorplan, 71,461 cells and 10,426.2 um2 at the tree stage (setup +4.3 ps at SS, hold -91.1 ps at FF), the
same readings in every round at global route (section 2.20.1: clock round 1 undone at 626 port-register readings
over, the slew round judged with the gate round, the gate round at 0 over and 12 slow clock pins, the second slew
round at 0 and 0, worst port register 53.5 ps), and the last global route:

.. code-block:: text

   last global route    75,465 cells, 10,924.8 um2, setup WNS -1.8 ps at SS (TNS -1.8 ps), hold WNS +30.6 ps
                        at SS and -34.6 ps at FF (TNS -62.8 ps), 8,013 hold buffers (7.37% of area), LVT 4.1%;
                        core_clk mean 566.8 ps at SS and 327.9 ps at FF

So the flow repeated on another machine, from the RTL to the last global route, at the level of every printed
figure. Its databases cannot be compared with run 21's, which are lost; ``make content_checksums`` gives their
content for the next build to compare with (the first 16 hex digits of each SHA-256; ``e3b0c44298fc1c14`` is the
sum of an empty file, a database without global-route guides):

.. code-block:: text

   1_synth.v                  b70c6052b671bbd4
   2_floorplan.odb.def        f562bd8ee2ae981d
   2_floorplan.odb.guides     e3b0c44298fc1c14
   3_pdn.odb.def              c3d264e3b1ff1c35
   3_pdn.odb.guides           e3b0c44298fc1c14
   4_place.odb.def            3a2e23156713dc99
   4_place.odb.guides         e3b0c44298fc1c14
   4_place.def                3a2e23156713dc99
   scan_chains.txt            1b19693f0d40aeea
   5_scan.odb.def             1aab0ab589282046
   5_scan.odb.guides          e3b0c44298fc1c14
   6_cts.odb.def              dbf77b63e4f517ea
   6_cts.odb.guides           e3b0c44298fc1c14
   7_grt_clock1.odb.def       b267fab2ba148f87
   7_grt_clock1.odb.guides    7c929a3001af295a
   7_grt_clock.odb.def        dbf77b63e4f517ea
   7_grt_clock.odb.guides     e3b0c44298fc1c14
   7_grt_slew.odb.def         c5b1ef3f11c90e46
   7_grt_slew.odb.guides      7c929a3001af295a
   7_grt_balance.odb.def      a7dfa3dadda97e99
   7_grt_balance.odb.guides   3bf7e485287cd5b3
   7_grt_slew2.odb.def        9912c9cc64abbd41
   7_grt_slew2.odb.guides     45d43e7c3fd9bad8
   7_grt_func.odb.def         0f69012f71253187
   7_grt_func.odb.guides      5f0b0512df9c7f7d
   7_grt_shift.odb.def        6b345a43f78ba9aa
   7_grt_shift.odb.guides     cce26dbe07b7c057
   7_grt_capture.odb.def      4d722023ff2c15cb
   7_grt_capture.odb.guides   abcb2f29d5b75c84
   7_grt_bist.odb.def         3e0d7b6778f7aeae
   7_grt_bist.odb.guides      2351447caaeec4d2
   7_grt.odb.def              3cebb27ee1cd1c38
   7_grt.odb.guides           1e89988d0a935593

2.21.2 Detailed route and final stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   detailed route      0 violations (iterations 23,818, 2,631, 1,498, 10, 0), 982.4 mm of wire, 58 min at twelve
                       threads
   final stage         75,461 cells, 10,923.5 um2, setup WNS -21.4 ps at SS (TNS -112.3 ps), hold WNS +35.0 ps
                       at SS and -19.7 ps at FF (TNS -28.9 ps), core_clk mean 534.6 ps at SS and
                       310.6 ps at FF

2.21.3 ECO
~~~~~~~~~~

The ECO's shift pass found no flavor swap and no launch clock buffer to slow for the hold misses at FF under the shift
constraints (worst ``u_ring_q1.u_sram/wd_in[23]``, -19.7 ps), so the tool's hold repair, which counted six endpoints
within its margin, inserted five hold buffers, after which it read +10.1 ps, and the pass handed 238 nets to the router. The router redid the
whole die, as in every ECO route so far:

.. code-block:: text

   shift route, attempt 1   iteration 0: 1,528 violations; iteration 1: 1,087; stopped after 33.1 min with
                            DRT-1231, "Pin u_regs.base_q[233]_reg/SE does not have access point", a cell that it
                            had not been handed; the pass took the wires off that cell's five nets and routed again
   shift route, attempt 2   iteration 0: 2,619 violations; stopped by hand 4 min into iteration 1, since its end
                            and a sign-off after it could not come before the session's limit

So the ECO's reroute of new cells stops on DRT-1231 here too, and its cause is still not found.

The same final stage then went through the ECO with ``ECO_REROUTE=0`` (in a second clean clone of commit 6a3e226,
with run 22's build folder up to the final stage copied in), which swaps flavors and routes nothing:

.. code-block:: text

   ECO, shift pass     no swap; hold still -19.7 ps at FF, handed on unchanged
   ECO, bist pass      nothing to repair (hold +9.7 ps at FF under the bist constraints)
   ECO, flow pass      26 cells one flavor faster in one round: setup WNS +5.5 ps at SS; hold +35.0 ps at SS
                       and -19.7 ps at FF (TNS -28.9 ps); no new cell, no reroute, no marker in the input

``make check_clock_slew`` on that ECO stage (TT):

.. code-block:: text

   class         pins    worst at TT   over 60 ps   worst pin
   register      11836   49.0 ps       0            u_fetch.g_queue[1].line_low_q[16]_reg/CLK
   latch             2    9.2 ps       0            scan_chain10_lockup1/CLK
   clock gate      135   23.7 ps       0            g_lane[2].u_lane.u_lane_gate.u_icg/CLK
   macro            10   26.4 ps       0            u_ring_q6.u_sram/clk

2.21.4 Sign-off
~~~~~~~~~~~~~~~

``make signoff FLOW_THREADS=12 SIGNOFF_CORES=10 ECO_REROUTE=0`` in the second clone judged that ECO stage, without
``SIGNOFF_RECORD``, so that ``runs/signoff.csv`` keeps the figures of release 1.0.1. The sign-off command gives
SIGNOFF FAIL: 27 checks passed, two failed, and ``frozen``, ``antenna``, ``rebuilt`` and ``levels`` had nothing to
judge; ``lock`` had nothing to judge either, since the clone stood where the command finds no locked limits.

.. code-block:: text

   slack    hold/func/FF: -19.7 ps, u_fetch.wr_data_q[23]_reg/QN to u_ring_q1.u_sram/wd_in[23]; 2 of 26,163
            endpoints miss, 28.9 ps in all (the same in shift, capture and tap); 95 of 99 items met, worst
            setup +5.5 ps
   record   excepted_endpoints 648 (recorded 654), wire_length_um 982,410 (recorded 946,410)

The two hold misses are the write data of ring q1 and ring q0's macros from ``u_fetch.wr_data_q[23]_reg`` (-19.7
and -9.2 ps at FF). The register is clocked at 278 ps at FF through the fill and write gates with no delay line,
while the macros' clocks come through the delay line of 15 BUFx16f below the core_clk leaf buffer ``clkbuf_leaf_0_core_clk``,
at 382 ps; the macro's hold time is the typical-only 50 ps, and the path already holds two hold buffers of the R
flavor, so no swap could add delay. ``record`` misses only because the run's figures are not written to
``runs/signoff.csv``.

``clocks`` passed (55 of 55): no port register over its limit in any mode and corner (the worst,
``u_argstore.write_data_q[113]_reg``, 54.0 ps after the core_clk mean at SS; limit 58.8 ps), and every register
clock pin at most 49.0 ps at TT.
``electrical`` (31 of 31), ``crossings``, ``equiv``, ``rtl``, ``gatesim`` (24 of 24 gate-level runs, the BIST runs
among them), ``drc``, ``lvs``, ``routing``, ``grid``, ``macros``, ``power`` (54.69 mW at TT on the workload),
``ir`` (1.60% on VDD, 1.57% on VSS, limit 2.4%), ``goals`` (a die of 46,919 um2), ``mutants`` (the two survivors
listed in the README) and the rest passed.

Every own script of ``make signoff`` passed on the ECO stage:

.. code-block:: text

   check_chains_routed    pass     check_cells      pass     check_outline    pass
   check_clock_slew       pass     shift_sim_final  pass     fourstate_final  pass
   idle_power             pass (7.0% idle share, 1.299 mW against 18.445 mW; 98.3% of flops gated)
   handoff                pass (source commit 6a3e226, work tree clean; GDS 150,808,052 bytes, netlist
                          9,829,335, SPEF 162,047,881)

``make bump_feeds`` left the sign-off feeds file unchanged. ``make test_power``, which is not one of them, was run on the same ECO stage
after the sign-off run and passed: static drop in shift, capture and a BIST run at most 1.70% (VSS, BIST with its
six active macros at 3 mW each; limit 3%).

2.21.5 What is open
~~~~~~~~~~~~~~~~~~~

The mended RTL has no sign-off yet. Its layout on the fixed outline meets every clock limit, setup and every check
but ``record`` and hold at FF on two macro write-data endpoints, which need new cells, and the ECO's reroute of new cells stops on
DRT-1231 on a cell that it had not been handed. Either the repair sessions at global route must leave hold met at
FF (the last global route read -34.6 ps there), or the
ECO's route must finish with new cells; the cause of DRT-1231 is not found. The layout picture of the final stage
is ``runs/run22_final.png``.



