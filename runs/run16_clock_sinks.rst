2.15 Every clock sink measured, and a second pair of builds compared by content
-------------------------------------------------------------------------------

Run 16 is the frozen RTL of commit 2ec433d built twice from empty build folders at twelve flow threads, each from a
clean clone of commit 67bd710: build A by ``make signoff FLOW_THREADS=12 SIGNOFF_RECORD=1``, and build B by ``make
grt checksums FLOW_THREADS=12`` at low priority beside it. Commit 67bd710 adds three things to run 15's flow: the tree
stage puts a buffer beside every macro clock pin, the slew rounds at global route measure and split the clock
gates' clock pins as well as the registers', and a clock round that the judge undoes from the tree database is not
run a second time. Build A had not finished its ECO stage when this record was written, so run 16 has no sign-off
run and no release was made from it.

2.15.1 Macro and clock-gate clock pins
--------------------------------------

Each macro's clock pin loads its net with 25 fF. On run 15's last global route an ICGx4 gate drove each of them
directly, 3 to 39 um away, and the pins read 85 to 125 ps at SS on the placement estimate; on run 13's ECO stage
ring q5 read 97.2 ps and the argument banks 66.2 and 62.9 ps at TT. The tree stage now puts a BUFx8 at every macro
clock pin that is not already driven by a buffer within 10 um; in run 16 all ten got one (ring q4's gate stood
51.5 um from its macro). The slew rounds count the 135 clock-gate clock pins as sinks, with a reach of 45 um: run
13's fetch write gate stood 48 um from its leaf buffer and read 106.5 ps at TT once routed. In run 16 the slew round
split that net (``clknet_leaf_0_u_fetch.clk_fill``).

``make check_clock_slew`` on run 16's final stage (TT, extracted parasitics, limit 60 ps), against run 13's ECO
stage:

.. code-block:: text

   class         pins    run 13 worst            run 16 worst
   register      11826   55.4 ps, 0 over         99.9 ps, 14 over (u_argstore.bank1_data_q[101]_reg/CLK)
   latch            2    11.8 ps                 11.8 ps
   clock gate     135    106.5 ps, 1 over        43.9 ps, 0 over
   macro           10    97.2 ps, 3 over         26.1 ps, 0 over
   verdict               FAIL                    FAIL

The gates and macros now meet the limit with margin. Fourteen argument-bank registers do not: their leaf net
``clknet_4_5_0_u_argstore.bank1_data_clk`` runs from a BUFx12 at (213, 97) um to a group 33 um east, through
14.6 fF of wire, and its sinks read 99.9 ps at TT while the buffer's output reads 12.3 ps. At the first global route
the net was under 60 ps at SS and no round treated it; after the gate round it read 110 to 115 ps. The sign-off's
clock slew item counts these pins, so this build would not pass it.

2.15.2 Global-route rounds
--------------------------

.. code-block:: text

   tree stage           70,306 cells, 10,299.5 um2, setup WNS +26.1 ps at SS, 5,530 hold buffers (5.41%)
   first global route   6_cts: 0 port registers over, 183 clock pins over 60 ps at SS, worst 30.2 ps
   round 1 (clock)      6 over, 62 pins, worst 67.9 ps: undone
   round 2 (clock)      not run: its input is the tree database, from which round 1 was undone; the tree
                        database is taken as its result
   slew round           23 nets over 60 ps, 31 with a far sink: 0 over, 74 pins, worst 55.8 ps: kept
   gate round           u_fetch.u_gate_intake.u_icg +17.6 ps, 1 buffer skipped; u_mbist.u_gate_bist.u_icg
                        +30.3 ps, 1 buffer skipped: 0 over, 27 pins, worst 54.9 ps: kept
   repair session       setup WNS -19.2 ps at SS, hold WNS -21.5 ps at FF
   last global route    73,767 cells, 10,723.5 um2, setup WNS -3.4 ps at SS, hold WNS +24.8 ps at SS and
                        -11.5 ps at FF, 8,061 hold buffers (7.58% of area), LVT 4.5%; every port register
                        within 54.9 ps of its mean; 27 register clock pins over 60 ps at SS
   detailed route       0 violations
   final stage          setup WNS -27.9 ps at SS (u_mbist.pass_q_reg to u_mbist.ring_miss_q[3]_reg, captured
                        123 ps before its launch), hold WNS -8.6 ps at FF (ring macro data inputs)

The judge undid round 1 and kept the slew and gate rounds, and the skipped round 2 saved one session. The
repair session ended further from closure than run 15's: 8,061 hold buffers against 7,488, setup -3.4 against
+0.6 ps at SS and hold -11.5 against +8.3 ps at FF at the last global route, the worst hold path ending on a ring
macro's data pin (50 ps of hold at every corner). The macro buffers add a stage to each macro's clock, which is
the likely cause; it was not measured. The final stage reached the ECO at -27.9 ps setup and -8.6 ps hold, so
"detailed routing with margin" is not met.

A second slew round, tried on build A's gate-round database with a rule that a slow net whose one group lies over
15 um from its driver is treated as a far one, took the argument-bank net's buffer to its sinks and read 17 clock
pins over 60 ps at SS at its next global route (27 before), no port register over and the worst at 50.9 ps (54.9
before). Both are in the flow since commit 948c9a6, untried in a full run.

2.15.3 Two builds compared
--------------------------

``make checksums`` of the two builds:

.. code-block:: text

   1_synth.v        cbb8eec7   both          5_scan.odb   5119732b / f6f2a831   differ
   2_floorplan.odb  2ffaf31e   both          6_cts.odb    8fe68129 / a7383d3e   differ
   3_pdn.odb        19ff216e   both          7_grt.odb    974a8315 / 469b47ab   differ
   4_place.odb      a104193b / 8c175a87      differ from here on
   4_place.def      404ae618   both

Build A's placement and scan databases equal run 15's byte for byte; build B's placement database differs in 43
bytes: three record numbers of one small table of OpenROAD's appear in another order, with the same DEF. Every
stage's log and summary is the same in the two builds, and ``make content_checksums`` (new: each database written
as DEF, in database order, and as its global-route guides, each summed) gives identical sums for every stage through
the last global route. It fails on a file that is not a database (``stage_content: FAIL ... database file is not an
OpenDB Database``) and on a missing one (``ORD-0007``).

The placement stage ran at eight threads whatever ``FLOW_THREADS`` said (its script takes the thread count of the
settings). On build A's power-grid database, two more sessions at eight threads gave build A's bytes (``a104193b``),
so one of six sessions at eight threads so far has varied. Two sessions at one thread gave one database
(``e3d76216``), whose DEF equals the eight-thread one, in 15 minutes against 19 at eight. The placement stage is
pinned to one thread since commit 948c9a6; whether the repair session at global route, whose bytes varied in run 15,
repeats at one thread is still not measured.

2.15.4 The ECO stage
--------------------

The shift pass of the ECO found hold at -8.6 ps at FF that no swap fixed, inserted three cells and took 151 nets
(the new cells', their 69 neighbours' and the changed ones) off their wires. The router redid the whole die again
(first iteration about 13 minutes at twelve threads, 1,154 violations at 90% of the second) and stopped after
38.5 minutes with DRT-1231 on ``u_dispatch.g_buffer[3].beat1_q[108]_reg``, a cell it had not been handed; the stage
logged the retry with that cell's five nets (a leaf clock net among them) and routed again. The second attempt
redid the whole die too and stopped after 42.3 minutes with DRT-1231 on ``g_lane[0].u_lane.desc_record_q[110]_reg``,
another cell away from the new ones. The third and last attempt was stopped by hand, since build A could no longer
pass the sign-off (section 2.15.1), to give the machine to run 17. Retrying with the named cells' nets does not
converge here: each attempt costs a whole-die route and names another cell. The cause is still not found.
