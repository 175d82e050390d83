2.17 Two builds with the repair session at one thread, and the tree's far leaves
---------------------------------------------------------------------------------

Run 18 is the frozen RTL of commit 2ec433d built twice from empty build folders with the flow of commit e97aff4,
each from a clean clone: build A by ``make signoff FLOW_THREADS=12 SIGNOFF_RECORD=1``, and build B by ``make grt
checksums content_checksums FLOW_THREADS=12`` at low priority beside it. Commit e97aff4 adds one thing to run 17's
flow: the repair sessions at global route (the repair step and the four mode sessions) run on one thread after
their full route. The stage databases of the two builds also served the trials of sections 2.17.2 to 2.17.4, each
in a folder of its own.

2.17.1 Two builds compared
--------------------------

``sha256sum`` of each stage file (first eight digits), and ``make content_checksums``:

.. code-block:: text

   stage              build A    build B    content (DEF and guides)
   1_synth.v          cbb8eec7   cbb8eec7   same
   2_floorplan.odb    2ffaf31e   2ffaf31e   same
   3_pdn.odb          19ff216e   19ff216e   same
   4_place.odb        1dc99431   a104193b   same (4_place.def 404ae618 in both)
   scan_chains.txt    39f79a32   39f79a32   same
   5_scan.odb         3dda5686   5119732b   same
   6_cts.odb          7edfd38f   8fe68129   same
   7_grt_clock1.odb   4e84cab8   0441e156   same
   7_grt_slew.odb     f81e2737   8bdc3578   same
   7_grt_balance.odb  25c77ff4   fe1d0df9   same
   7_grt_slew2.odb    23387f68   6ab1220d   same
   7_grt_func.odb     90146689   7d980ff2   same
   7_grt.odb          1eb95b83   efa8194b   same

Build B repeats run 17 byte for byte through the second slew round. Build A's placement database differs from it in
51 bytes with the same DEF, so every later database differs in bytes too, while each stage's content is the same in
both builds through the last global route, and every stage's log and summary agree.

Placement at one thread, on build B's power-grid database, three more sessions, two with the same environment and
one with 700 more bytes of it: all three gave build B's bytes (``a104193b``). Of the seven placement sessions at
one thread run from clean clones (runs 17 and 18 and these three), six gave ``a104193b`` and build A's gave
``1dc99431``; the two trials of section 2.15.3, run from a copy of the scripts in another folder, gave
``e3d76216``; all nine wrote the same DEF. What makes one session
part is not found: the size of the environment does not.

The repair session at global route, on build B's gate-round database, three more sessions beside the builds:

.. code-block:: text

   session                       threads   7_grt_func.odb   DEF and guides
   build B                       1         7d980ff2         022d1305 / 7c78eb51
   trial 1                       1         c011bbdb         022d1305 / 7c78eb51
   trial 2                       1         05250e07         022d1305 / 7c78eb51
   trial 3 (flow of d7ba4b4)     12        8079e368         022d1305 / 7c78eb51

Every session wrote other bytes (trial 1 and trial 2 differ in size, 84,941,692 and 84,941,668 bytes, from byte
38,723,337 on) and all four the same DEF and guides. The repair session therefore varies in its database bytes at
one thread as at twelve, and repeats its content at both; one thread did not shorten or lengthen it beyond the
machine's load (47 minutes in build A; the trials 84 to 90 minutes beside the detailed route).

2.17.2 Global route
-------------------

.. code-block:: text

   tree stage           70,306 cells, setup WNS +26.1 ps at SS, 5,530 hold buffers (5.41%)
   first global route   0 port registers over, 183 clock pins over 60 ps at SS, worst port register 30.2 ps
   round 1 (clock)      6 over, 62 pins, worst 67.9 ps: undone; round 2 not run
   slew round           0 over, 44 pins, worst 52.7 ps: kept
   gate round           u_fetch.u_gate_intake.u_icg +17.0 ps, u_mbist.u_gate_bist.u_icg +29.9 ps, 1 buffer
                        skipped each: 0 over, 26 pins, worst 55.1 ps: kept
   second slew round    0 over, 45 pins, worst 50.8 ps: undone
   before repair        setup WNS -108.7 ps at SS (TNS -4,241 ps), hold WNS -96.8 ps at FF
   repair session       setup WNS -13.1 ps at SS, hold WNS -21.1 ps at FF, 7,962 hold buffers
   last global route    73,784 cells, 10,727.1 um2, setup WNS -3.9 ps at SS (TNS -10.1 ps), hold WNS +35.0 ps
                        at SS and +5.8 ps at FF, 8,098 hold buffers (7.62% of area), LVT 4.5%; no port
                        register over its limit; 26 register clock pins over 60 ps at SS (worst 79.6 ps,
                        ``u_dispatch.g_buffer[0].beat1_q[122]_reg/CLK``)

These are run 17's figures. The gate round's database read again with a full global route (a probe, not a flow
step) gives the cause of the -108.7 ps before repair. The worst path runs from ``u_argstore.write_valid_q_reg``,
whose clock pin sees 657.6 ps, to ``g_lane[2].u_lane.u_queue1.line_phase_q[0]_reg``, which sees 523.0 ps: the
capture clock comes 134.6 ps before the launch one. The launch register hangs on
``clkbuf_4_12__f_core_clk_regs``, one of the core_clk register tree's leaf buffers, whose input arrives through a
wire that reads 82.9 ps of slew. The same probe on the tree database (geometry only) found 119 clock nets whose
sinks' centroid lies more than 25 um from their driver, 28 of them more than 40 um, worst 103.5 um: five leaf buffers of the core_clk register
tree stand in a column at x = 213 um, just west of argument bank 0 (x = 215.6 to 232.3 um), and drive registers in
the 10 um channel between the two banks, up to 104 um away. The slew round then moves such buffers to their sinks
(four of them to about (238, 167) um, beside one another), which puts the long wire on their input net and moves
their sinks' arrival. The second slew round's 45 pins were 5 nets: two lane descriptor leaves at 20 sinks and
42.8 um, the argument bank's ``clknet_4_5_0_u_argstore.bank1_data_clk`` again (66.1 ps, its group 32.4 um from a
BUFx12, under 58 ps after the gate round), a fetch queue leaf and one lane leaf.

2.17.3 Trials at the tree stage
-------------------------------

Each trial ran the tree stage on build B's scan database and the first clock round's global route, which is the
first global route after the tree, at three or four threads.

.. code-block:: text

   tree stage change                         tree setup   first global route
                                                          port regs over   clock pins over 60 ps   worst port reg
   none (builds A and B)                     +26.1 ps     0                183                     30.2 ps
   sink clusters of 12 (not 20)              +27.7 ps     0                153                     26.1 ps
   clusters of 20, 25 um across (not 40)     +26.2 ps     0                151                     48.0 ps
   clusters of 15, 30 um across              +29.9 ps     0                148                     44.3 ps
   far leaves, 40 um far, 30 um lone         +29.4 ps     0                 62                     58.3 ps
   far leaves, 50 um far, 40 um lone         -35.3 ps     0                 78                     54.9 ps

Smaller clusters do not cure the far leaves. The far-leaf step, a trial change to the tree stage that is not in the flow, applies the slew round's rules on the placement right after the tree builder, before
the tree's own repairs: it took the first global route from 183 to 62 or 78 clock pins over 60 ps with no port
register over, but brought the worst port register to within 0.5 ps of the 58.8 ps limit at 40 um, and at 50 um
left the tree stage at -35.3 ps of setup on ``u_ring_q2.bist_active_reg`` to ``u_ring_q2.u_sram/wd_in[10]``,
a path through three hold cells. The 50 um trial went on through the global-route rounds (``make grt`` in a folder of its own): round 1 took the
pins over 60 ps to 38 and was kept, the slew and gate rounds to 9 (build A: 26), and the second slew round left
492 port registers over their limit and was undone; before the repair session setup read -115.7 ps at SS (build
A: -108.7 ps). Its last global route read setup -5.3 ps at SS and hold -2.0 ps at FF (build A: -3.9 and +5.8 ps),
no port register over its limit, 9 register clock pins over 60 ps at SS, worst 65.0 ps (build A: 26, 79.6 ps),
and 7,433 hold buffers, 7.04% of cell area (build A: 8,098, 7.62%). The far leaves are a cause of the slow clock
pins and of part of the hold buffers, but moving their buffers does not remove the skew that costs setup before
repair, and the trial was not routed.

A trial of the repair session that first takes the driver of each clock net still over 60 ps one size up the tree's
buffer list stopped on EST-0104 (inconsistent parasitics state) at the next parasitics estimate, both with the swap
inside the incremental route and before it; it is not in the flow.

2.17.4 Detailed route, ECO and sign-off (build A)
-------------------------------------------------

.. code-block:: text

   detailed route      0 violations (first iteration 22,883, second 2,373), about 85 min at twelve threads
   final stage         73,777 cells, 10,725.4 um2, setup WNS -7.1 ps at SS (TNS -13.3 ps), hold WNS +31.1 ps
                       at SS and +2.7 ps at FF
   ECO, shift pass     nothing to repair
   ECO, bist pass      nothing to repair
   ECO, flow pass      10 cells one flavor faster in one round: setup WNS +6.3 ps at SS, hold +2.7 ps at FF;
                       no new cell, no reroute, no marker in the input
   whole run           4 h 30 min from the empty build folder to the sign-off verdict

``make signoff FLOW_THREADS=12 SIGNOFF_RECORD=1`` judged the ECO stage: SIGNOFF PASS, 29 checks passed, and
``frozen``, ``antenna`` (the kit has no antenna rules), ``rebuilt``, ``levels`` and ``record`` had nothing to judge.
``signoff/pending`` is empty. The sign-off's figures (``runs/signoff.csv``): worst setup slack +5.3 ps, worst hold
slack +2.7 ps, 10,725.4 um2 of cells, 946.4 mm of wire, 53.98 mW; static IR drop 1.63% (11.4 mV) on VDD.

Seven of the eight own scripts passed (``check_chains_routed``, ``check_cells``, ``check_outline``,
``shift_sim_final``, ``fourstate_final``, ``idle_power`` at 6.8% idle share and 98.3% of flops gated, ``handoff``).
``check_clock_slew`` measured every clock sink and then stopped on its own pass line, which called a Tcl function
that does not exist (``tcl::mathop::max``): no database had met its limit before, so that line had never run.
After the fix (commit 3d6cd33) ``make check_clock_slew`` on the same ECO database passes:

.. code-block:: text

   class         pins    worst at TT   over 60 ps   worst pin
   register      11826   59.0 ps       0            u_dispatch.g_buffer[0].beat1_q[122]_reg/CLK
   latch             2   11.8 ps       0            scan_chain10_lockup0/CLK
   clock gate      135   28.7 ps       0            u_fetch.u_gate_fill.u_icg/CLK
   macro            10   26.5 ps       0            u_argstore.u_arg_bank0.u_sram/clk

The worst register pin is the one that read 79.6 ps at SS on the last global route; it meets the limit by 1.0 ps.

``make layout_cases`` with the fixed script: every bad input still fails as it must, the three of
``check_clock_slew`` among them. ``make test_power`` on the ECO stage (TT, activity from the shift simulation and
the gate-level BIST run on the ECO netlist) passes:

.. code-block:: text

   window    cells mW   macros mW   total mW   VDD drop        VSS drop
   shift     7.524      3.985       11.509     0.29%           0.28%
   capture   3.453      1.294        4.747     0.17%           0.14%
   bist      9.550      8.239       17.789     0.93%           1.07%
   bist, six active macros at 3 mW each        1.28%           1.70%   (limit 3%)

2.17.5 Hand-off and release
---------------------------

``handoff`` wrote the hand-off set of the ECO stage into ``build/flow/handoff`` with its manifest, source commit
e97aff4, work tree clean: GDS 147,611,508 bytes, netlist 9,667,069, chain order 1,089,224, LEF 138,249, Liberty
657,852 / 657,242 / 656,495 at SS / TT / FF, SPEF 155,894,303 (one extraction for every corner), and the SDC of the
five modes, 372,878 to 378,017. ``signoff run signoff/barrow_cp.toml --release`` on the same build, with the run's figures committed to
``runs/signoff.csv`` (commit 3d6cd33), gave SIGNOFF PASS: 30 checks
passed (``record`` compared 20 figures with that file), and ``frozen``, ``antenna``, ``rebuilt`` and ``levels`` had
nothing to judge; 38.5 min.

``make ci`` on a clean clone of commit 194af9c's content (the records of this run in its work tree), with an empty
home folder: every check passed in 28 min 35 s, beside the release run above.
