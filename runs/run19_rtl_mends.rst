2.18 Mended RTL: register port, MBIST status, fetch skid and TAP update edge
-----------------------------------------------------------------------------

Run 19 is the RTL of commit 1934cec, which mends four faults that showed at the pins of release 1.0.1 (each case is
in that commit's message), built from an empty build folder in a clean clone by ``make bump_feeds
build/flow/10_eco.odb build/flow/10_eco.gds views FLOW_THREADS=12``. The bench gained a test for each fault (commits
dee969a and 7556fee), and each fails on the RTL of release 1.0.1. Two faults of the flow's own scripts showed on the
way, and each was mended before the stage that it stopped was run again:

- The first clock round at global route stopped on an empty command: the round measures each gate's chain savings
  before its slew splits, and a split buffer lifted beside a buffer of the intake gate's delay chain ended that
  chain one buffer above the gate, so the move asked for three buffers where one was left. The move is now clamped
  to the chain that is left (commit e120c53). The tree stage was run again, since its stamp counts that script.
- The rounds at global route were judged on port registers and clock pins alike, and the rule undid the second
  clock round, which took the intake registers from 542 port-register readings over the limit to 2, because it
  left 53 clock pins over 60 ps at SS instead of 32. A round is now undone for more port registers over their limit
  first, and for more slow clock pins only with that count equal (commit cf325c0). Global route was run again from
  the tree stage.

2.18.1 RTL and synthesis
------------------------

The mends add a performed flag to the register handshake, a second set of ten fail bits in ``cp_mbist`` (the run
gathers its misses in one, and the other, which MBIST_STATUS reads, takes them when done rises), the withdrawal of a
parked fetch request with the release of its slot, and falling-edge updates of the TAP's instruction and run bit.
The release of a parked request's slot adds a term to each of the 1,024 slot state bits.

.. code-block:: text

   figure                       run 18 (release 1.0.1)    run 19
   synthesized cells            61,543                    62,449
   cell area (um2)              9,004.7                   9,153.7
   die (um)                     265.302 x 176.850         266.112 x 177.390
   utilization at floorplan     53.9%                     53.9%
   placement setup WNS at SS    (met)                     +0.8 ps

The floorplan computed the outline from the netlist, so it grew by 0.8 um in width and 0.5 um in height at the same
utilization and aspect ratio, and the bump feed points were written again. The specification fixes the outline at
RTL freeze (Barrow-CP Command-List Chaining Engine, section 12.1), and the die-area goal fails on the larger die
(section 2.18.4).

2.18.2 Tree and global route
----------------------------

The tree builder placed the leaf buffer above the fetch fill and intake gates, with a delay line of nine BUFx16f,
in the channel west of ring q1 at x = 47 um, while both gates stand near x = 85 to 93 um. No buffer of the intake
gate's chain lies within 20 um of it, so the tree stage's local feed did not apply (``cts: u_fetch.u_gate_intake.u_icg
has no buffer of its chain within 20 um``), and on the first global route the intake registers read up to
+195.5 ps off the core_clk mean at SS (limit 58.8 ps). The rounds at global route, each judged on the next global
route:

.. code-block:: text

   round                    port-register readings over   clock pins over 60 ps at SS   worst port register
   tree (input)             610                           143                           195.5 ps
   round 1 (clock)          542                            32                           117.5 ps   kept
   round 2 (clock)            2                            53                            85.2 ps   kept
   slew round                43                             8                           106.8 ps   undone
   gate round                32                            61                           125.6 ps   undone
   second slew round        (the slew round from round 2 again)                                    undone

The repair session therefore started from round 2. Its one late port register is
``u_argstore.write_data_q[15]_reg`` (+85.2 ps at SS, +75.8 ps at FF), behind a BUFx12 at (213.9, 101.7) whose 33
sinks lie 73 um away on average, the far-leaf pattern of run 18 (section 2.17.3). The slew round splits such nets,
but its moves put 43 port-register readings over, so it was undone.

Round 2 moved the intake gate up its chain and took the intake registers from +117.5 ps to between -26.8 and
+27.8 ps off the mean at SS, so they now capture early. The repair session then read:

.. code-block:: text

   before repair        setup WNS -146.9 ps at SS (TNS -8,618 ps), hold WNS -129.6 ps
   repair session       75,156 cells, 10,880.9 um2, setup WNS -43.6 ps at SS (TNS -495.0 ps), hold WNS +4.3 ps
                        at SS and -36.2 ps at FF, 7,941 hold buffers (7.34% of area), LVT 3.7%

Run 18's repair session read -13.1 ps and -21.1 ps. The worst setup paths run from the fill data pins into the
intake registers (``fill_data[28]`` to ``u_fetch.intake_data_q[28]_reg``, -43.6 ps): the SDC launches the 640 ps
input budget at the core_clk mean (591.3 ps), and the registers, at 538.4 ps, capture 53 ps before it. The port
budget therefore needs the intake registers near or after the mean, which the bound of 58.8 ps on either side does
not ask for, and no cell on those paths but the input buffer can be changed.

The mode sessions then repaired hold under the shift, capture and BIST constraints and the flow's SDC again. The last
global route:

.. code-block:: text

   last global route    75,320 cells, 10,897.8 um2, setup WNS -1.7 ps at SS (TNS -1.7 ps), hold WNS +31.4 ps
                        at SS and -30.6 ps at FF (TNS -111.0 ps), 8,102 hold buffers (7.48% of area), LVT 3.8%;
                        one port register over its limit (u_argstore.write_data_q[15]_reg, +85.1 ps at SS);
                        clock pins up to 195.5 ps at SS on clknet_3_7_0_core_clk_regs

The far net drives 33 argument-bank write registers from 73 um away, and its pins read 174 to 196 ps at SS, far
beyond the 60 ps that the specification allows at TT. The slew round had split it and brought the
argument registers to within 60.5 ps of the mean, but the same round split intake leaf nets so that six intake
registers (``u_fetch.intake_data_q[92]`` to ``[99]``) read +106.8 ps at SS and +109.6 ps at FF, and it was undone
for those. Neither miss can be mended after routing by the ECO's flavor swaps, since the clock buffers are already
of the fastest flavor that the hand-off views allow.

2.18.3 A trial of the slew round
--------------------------------

A trial that is not in the flow ran the slew round from round 2's database with the far-net rule leaving out the
clock pins of the port-register gates, so that the intake gate's feed is not split, and read each result on the
next global route (four threads, in a folder of its own):

.. code-block:: text

   round                        port-register readings over   clock pins over 60 ps at SS   worst port register
   round 2 (input)                2                             53                            85.2 ps
   slew round, port gates out    40                             13                            66.5 ps
   gate round after it           45                              1                            74.1 ps

The intake registers stayed within 49.8 ps at SS after the slew round (62.9 ps at FF), where the flow's slew round had
put six of them at +106.8 ps, and the far argument net was split, which took its registers to +31.1 to +66.5 ps at
SS. After the gate round one clock pin was over 60 ps, but the argument group still sat late as a whole (+28.6 to
+63.9 ps at SS) and six intake registers read +74.1 ps at SS and +84.1 ps at FF. Leaving the port gates out of the
far-net rule therefore cures the slow clock pins, and the port registers still need the argument group's common
offset taken out and the intake spread explained.

2.18.4 Detailed route, ECO and clock pins
-----------------------------------------

.. code-block:: text

   detailed route      0 violations (first iteration 23,217, second 2,724), 64 min at twelve threads
   final stage         75,307 cells, 10,895.1 um2, setup WNS -23.9 ps at SS (TNS -198.6 ps), hold WNS +29.8 ps
                       at SS and +2.2 ps at FF
   ECO, shift pass     nothing to repair
   ECO, bist pass      nothing to repair
   ECO, flow pass      29 cells one flavor faster in two rounds: setup WNS +6.4 ps at SS, hold +2.2 ps at FF;
                       no new cell, no reroute, no marker in the input

``make check_clock_slew`` on the final stage (TT):

.. code-block:: text

   class         pins    worst at TT   over 60 ps   worst pin
   register      11836   171.8 ps      50           u_argstore.write_data_q[125]_reg/CLK
   latch             2   20.7 ps       0            scan_chain0_lockup1/CLK
   clock gate      135   47.1 ps       0            u_fetch.u_gate_intake.u_icg/CLK
   macro            10   26.7 ps       0            u_ring_q6.u_sram/clk

Timing closes at the ECO stage, but the far argument net leaves 50 register clock pins over the specification's
60 ps at TT.

``signoff run signoff/barrow_cp.toml -j 8`` on the ECO stage (from a checkout of commit 5ee3c32, the same stage
inputs): SIGNOFF FAIL, 27 checks passed, and ``frozen``, ``antenna``, ``rebuilt`` and ``levels`` had nothing to
judge. Three failed:

.. code-block:: text

   clocks   port_skew/func/SS/core_clk: 86.4 ps (at most 58.8), u_argstore.write_data_q[15]_reg; 1 of 728 over
            (80.1 ps at TT, 76.4 ps at FF)
            slew/func/TT: 171.76 ps (at most 60), u_argstore.write_data_q[125]_reg/CLK; 50 of 11838 pins over
   goals    die_area_um2/max: 47206 (at most 46920)
   record   excepted_endpoints 648 (recorded 654), wire_length_um 985,100 (recorded 946,410)

``slack`` (99 of 99, worst setup +5.7 ps, worst hold +2.2 ps), ``electrical``, ``crossings`` (23 of 23), ``equiv``,
``gatesim`` (24 of 24 gate-level runs, the BIST runs among them), ``drc``, ``lvs``, ``power`` (54.6 mW) and ``ir``
passed. The die-area goal fails because the floorplan computes the outline from the netlist, which the mends made
1.7% larger; the outline must stay at the frozen 265.302 x 176.850 um. The ``record`` misses only say that run 19's
figures are not yet in ``runs/signoff.csv``, which holds run 18's. The own scripts of ``make signoff`` and the
hand-off set were not run.

2.18.5 What is open
-------------------

The mended RTL has no sign-off yet. The next layout needs the outline held at 265.302 x 176.850 um, and it needs the slew round to split a far net that feeds port
registers without moving its registers' arrivals (section 2.18.3 shows that leaving the port gates out of the
far-net rule keeps the intake registers in place), the argument group's common offset taken out, or the tree
builder to keep the fetch gates' leaf buffer beside them, and the clock rounds to aim the intake registers at or
after the core_clk mean, which the fill inputs' budget needs once hold buffers are in the paths.
