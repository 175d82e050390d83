2.12 Launch clocks and wire patches: the release run
----------------------------------------------------

Run 13 is the frozen RTL of commit 2ec433d built from an empty build folder at twelve flow threads by one
``make signoff FLOW_THREADS=12 SIGNOFF_RECORD=1``, started at commit 9e4a4d0, whose stages up to the final one have
the content of run 12's (commit 48434e4). The ECO change of commit 71a5466 was committed while global route ran,
before the run reached the ECO stage, and the pending rows were removed (commit b267a10) before it reached sign-off.
Every stage's inputs therefore have the content of commit 71a5466; later commits change only records and documents.

Changes against run 12, each from a miss of run 12 (Barrow-CP Command-List Chaining Engine, section 12.3):

- A hold miss that the data-path swaps leave is mended at its launch: a clock buffer that drives the launching
  register's clock pin alone goes one flavor slower, and the swap is taken back unless the failing endpoint gains
  and the register keeps its setup and hold margins elsewhere. Run 12's miss (-6.0 ps at FF from
  ``u_ring_q7.bist_active_reg`` into ``u_ring_q6.bist_active_reg/SI``) lay on a path whose only cell is its
  launching register, already of the slowest flavor.
- The ECO's last pass applies wire patches (``flow/wire_patches.tcl``) to markers that the router leaves, where the
  net still holds the route that the patch was drawn on, and runs the router's DRC over each patch's box.

2.12.1 Why run 12's hold miss appeared only after routing
---------------------------------------------------------

The launching register's clock buffer (``clksplit_34042``, placed beside it by the slew round) hangs about 100 ps
of FF wire delay from the BIST clock branch ``clkbuf_1_0_0_u_mbist.clk_bist``. On run 12's global-route parasitics
that wire gave 107.3 ps at FF, on the routed extraction 84.5 ps; the capture register's (``clksplit_34049``) went
from 100.6 to 104.2 ps. The path had +22.6 ps of hold at global route (margin 20 ps) and -6.0 ps when routed.
Under the ``shift`` constraints 20,801 endpoints have less than 80 ps of hold at FF at both stages: their mean moved
-0.6 ps from global route to the routed database, the range was -37.5 to +47.3 ps, and the six largest losses
(28.3 to 37.5 ps) all start at ``u_ring_q7.bist_active_reg``. These figures come from run 12's global-route and final
databases, read again with the flow's timing scripts.

2.12.2 Trials on run 12's final database
----------------------------------------

The three ECO passes of commit 71a5466 were run on run 12's final database in a folder of their own, without a
reroute:

.. code-block:: text

   shift pass   clksplit_34042 BUFx8 L -> R: u_ring_q6.bist_active_reg/SI -6.0 -> +5.0 ps at FF;
                worst hold at FF +3.3 ps (u_ring_q0.u_sram/we_in), at SS +27.7 ps
   bist pass    nothing to repair
   flow pass    5 cells to LVT, setup -7.0 -> +6.1 ps at SS; wire patch ring_q7_rd_out_142 applied,
                no marker in its box (one before it)

``signoff run --only slack,routing,clocks,electrical,parasitics`` on that database: all five passed (``slack`` 99 of
99 with setup +5.1 ps and hold +3.3 ps, ``routing`` 6 of 6, ``clocks`` 55 of 55, ``electrical`` 31 of 31,
``parasitics`` 3 of 3). The two pending rows were removed on this result. The same flow pass on run 11's
final database, whose route of that net differs, leaves the patch unused and says so ("does not apply: ... holds no
'M3 ( 165789 42108 ) VIA34'").

2.12.3 Flow
-----------

Synthesis, floorplan, placement, scan and the tree gave the same reports as run 12 (the placed DEF is identical), and
the four clock rounds at global route logged the same lines. The repair session then read the port registers 0.1 ps
apart from run 12 on a database whose DEF equals run 12's, and its repairs differ from there (72,882 cells against
72,858 at the last global route). The global router or the timer of this OpenROAD build is therefore not exactly
repeatable at twelve threads; the cause was not looked into.

.. code-block:: text

   last global route   setup WNS +2.2 ps at SS, hold WNS +36.2 ps at SS, -2.6 ps at FF, no overflow,
                       72,882 cells, 10,628.1 um2, hold buffers 7,290 (6.93%)
   router violations   21,801, 2,350, 1,171, 18, 1, 1, 0 in iterations 0 to 6
   routed              938.8 mm of wire, 870,767 vias, 52.0 min
   final stage         setup WNS -5.4 ps at SS (TNS -6.0 ps), hold WNS +20.8 ps at SS, -4.0 ps at FF;
                       72,877 cells, 10,626.5 um2, 4.1% LVT, hold buffers 7,290 (6.93%)

2.12.4 ECO
----------

.. code-block:: text

   shift pass   hold -4.0 ps at FF on u_ring_q6.bist_active_reg/SI, no data-path swap found;
                clksplit_34042 BUFx8 L -> R: that endpoint -4.0 -> +7.0 ps, worst hold at FF +3.3 ps
   bist pass    nothing to repair
   flow pass    3 hold buffers to LVT, setup -5.4 -> +6.1 ps at SS, hold at FF +3.3 ps;
                wire patch ring_q7_rd_out_142 unused (the router left no marker, and this net's route differs)
   in all       4 flavor swaps, no new cell, no reroute, 6.3 min for the three passes

2.12.5 Sign-off of the ECO stage
--------------------------------

``make signoff FLOW_THREADS=12 SIGNOFF_RECORD=1`` judged the ECO stage: SIGNOFF PASS, 29 checks passed, and
``frozen``, ``antenna`` (the kit has no antenna rules), ``rebuilt``, ``levels`` and ``record`` have nothing to judge.
``signoff/pending`` is empty. The make target passed all eight of its items: the sign-off command and the seven own
scripts.

.. code-block:: text

   mode       setup SS   setup TT   setup FF   hold SS   hold TT   hold FF
   func       +4.1       +164.2     +247.6     +20.7     +12.9     +3.3
   shift      +3694      +4284      +4579      +20.7     +12.9     +3.3
   capture    +4363      +4562      +4677      +20.7     +12.9     +3.3
   bist       +8.0       +164.2     +247.6     +27.4     +20.5     +7.2
   tap        +4.1       +164.2     +247.6     +27.4     +20.5     +7.2

Figures in ps, each the sign-off's worst item for that mode and corner; TNS is 0 in every mode and corner. The worst
setup path at SS is ``argw_valid`` into ``u_argstore.write_data_q[28]_reg/D`` (``func``, ``tap``), the worst hold
path at FF ``u_ring_q0.bist_active_reg`` into ``u_ring_q0.u_sram/we_in`` (``func``, ``shift``, ``capture``), which
no ECO step touched.

.. code-block:: text

   clocks            55 of 55: register clock pins at most 55.4 ps at TT (u_argstore.bank1_data_q[101]_reg/CLK,
                     0 of 11,828 over 60 ps); port registers within 54.5 ps of the core_clk mean in func, bist
                     and tap at SS (u_reset_core.rst_q_reg; 50.4 ps at TT, 48.0 ps at FF; limit 58.8 ps),
                     and within 77.3 ps in shift and capture (limit 500 ps)
   electrical, sdc, constrained    pass (31, 54, 40 items), exceptions 3 of 3
   routing           6 of 6, no router violation; 938.8 mm of wire (M2 to M7), 870,767 vias
   drc, lvs          pass (no marker beyond the 15 rules that stock blocks break; metal and vias traced)
   ir, power         1.63% (11.4 mV) at 53.9 mW
   cells             72,877 placed, 10,626.5 um2, 4.1% LVT (3,022), no SLVT, 7,290 hold buffers (6.93%)
   mutants           pass (96.7%, 100% in control logic); the one survivor (a lane's busy term with
                     line_valid_q stuck at 1) is caught by make idle_gates_cases
   coverage          99.9% of lines, 99.8% of branches
   own scripts       check_chains_routed (16 chains of 738 or 739 flops, 2 lockup latches), check_cells,
                     check_outline, shift_sim_final (16 chains, 803 cycles at 10 ns), fourstate_final,
                     idle_power and handoff pass

``idle_power`` on the ECO netlist with its extracted parasitics: idle share 6.8% of the workload's standard-cell
power (1.201 mW against 17.654 mW at TT), 98.3% of flops behind a clock gate (11,623 of 11,826). ``handoff`` wrote
the hand-off set of the ECO stage into ``build/flow/handoff`` with its manifest (GDS 146,583,276 bytes, netlist
9,593,396, chain order 1,089,224, LEF 138,236, Liberty 657,818 / 657,235 / 656,492 at SS / TT / FF, SPEF
153,946,217, one extraction for every corner, and the SDC of the five modes, 397,807 to 415,689). The manifest
names commit b267a10 with the run's records (``runs/routed.png``, this record) changed in the work tree.

``signoff run signoff/barrow_cp.toml --release`` on the same build after the run, with the run's figures committed to
``runs/signoff.csv`` (commit 03fd29f): SIGNOFF PASS, 30 checks passed (``record`` now compares 20 figures with that
file), ``frozen``, ``antenna``, ``rebuilt`` and ``levels`` with nothing to judge; 35 min.

2.12.6 Stage times
------------------

Twelve flow threads, from an empty build folder:

.. code-block:: text

   synthesis 1.0 min, floorplan and grid 0.3, placement 15.9, scan 0.2, tree 7.4
   global route 55.8 (clock rounds 4.6, 4.7, slew round 5.0, gate round 4.9, repair 30.3, test modes 3.7,
                flow 2.5)
   detailed route 52.9, final 3.9
   ECO 6.3 (shift 2.1, bist 2.0, flow 2.1), GDS and views 3.7
   sign-off 38.4 (the command 35.4), with the own scripts beside it (handoff 9.7, idle_power 6.0)
   total 3 h 5 min from the start of make to its end
