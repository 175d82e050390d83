2.19 Mended RTL on the fixed outline
------------------------------------

Run 20 is the mended RTL of commit 1934cec on the outline fixed at RTL freeze, built from an empty build folder in a
clean clone of commit ff8f405 by ``make eco FLOW_THREADS=12``. Against run 19 the floorplan takes the outline from
the flow's settings (265.302 x 176.850 um) instead of computing it from the netlist, and the slew round at global
route leaves the clock pins of the port-register gates out of its far-net rule (commit efa277a, from the trial of
section 2.18.3). A second clean build of the same commit was started beside it and stopped at global route, once the
flow had to change.

2.19.1 Synthesis, floorplan and tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   synthesized cells            62,449 (as run 19), 9,153.7 um2
   die (um)                     265.302 x 176.850 (46,919 um2), core 260.982 x 172.530
   utilization at floorplan     54.2%
   placement                    76,317 cells, 9,998.4 um2, setup WNS -2.9 ps at SS (ideal clocks)
   tree stage                   71,461 cells, 10,426.2 um2, setup WNS +4.3 ps at SS, hold WNS -91.1 ps at FF,
                                5,382 hold buffers

The tree stage again found no buffer of the fetch fill and intake gates' chains within 20 um of them
(``cts: u_fetch.u_gate_fill.u_icg has no buffer of its chain within 20 um``, the same for the intake gate and the
dispatch output gate). The intake gate's delay line of ten BUFx16f stands at x = 46 um, y = 144 to 149 um, in the
channel west of ring q1, 49 um from the gate at (84.9, 133.7); the fill gate at (90.9, 120.2) is driven straight by
the leaf buffer ``clkbuf_leaf_0_core_clk`` beside that line, 74 um away, and its own delay line of eight buffers lies
below it, between the gate and the fill registers.

2.19.2 Rounds at global route
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   round                    port-register readings over   clock pins over 60 ps at SS   worst port register
   tree (input)              10                           211                            59.2 ps
   round 1 (clock)          626                            61                           108.5 ps   undone
   round 2 (clock)          (the tree's database, since round 1 from it was undone)
   slew round               538                            18                           116.1 ps   undone
   gate round               78                            200                            64.4 ps   undone
   second slew round        (the slew round from the tree again)                                  undone

On the tree's first global route only the fill registers were over, by up to 0.4 ps (+40.2 to +59.2 ps at SS). The
211 slow clock pins read up to 124.0 ps at SS, 61 of them over 80 ps (19 argument write registers on
``clknet_4_15__leaf_core_clk_regs`` at 98 to 112 ps, fence overflow registers at up to 122.3 ps, dispatch beat
registers at up to 98.5 ps, BIST run flags of rings 1 and 3 at up to 124.0 ps), which would not meet 60 ps at TT once routed (run 18's worst register pin read 79.6 ps at
SS on its last global route and 59.0 ps at TT routed).

- Round 1 moved the intake gate one buffer up its far chain and its slow-net splits lowered the core_clk mean, and
  the intake registers came out at +68.5 to +108.5 ps; the fill gate skipped its one driver for an estimated 81 ps.
- The slew round split 30 nets. A split buffer hung beside its driver loads the net above it: the two siblings
  from the intake leaf net put 22 fF on the intake gate's output net, and with the splits higher in the tree the
  266 intake registers came 30 ps later while the mean fell 20 ps (+63.7 to +116.1 ps). The gate round, which is
  there to put the gates back after the splits, was never reached, because the next session judged the slew round
  alone and undid it.
- The gate round from the tree put the intake registers within +7.4 to +40.4 ps, but the fill gate skipped its
  74 um feed for a measured 105 ps and its registers read -64.4 ps.

The repair session therefore started from the tree's database, with its 211 slow clock pins. The last global route:

.. code-block:: text

   last global route    75,153 cells, 10,887.2 um2, setup WNS +3.6 ps at SS, hold WNS +41.2 ps at SS and +1.3 ps
                        at FF, 7,880 hold buffers (7.31% of area), LVT 4.5%; 10 port registers over their limit
                        (fill registers, +59.2 ps at SS); 209 clock pins over 60 ps at SS, up to 124.0 ps

Detailed routing was stopped 13 minutes in, since its slow clock pins would fail the specification's 60 ps at
TT, and the machine was given to run 21 (section 2.20).

2.19.3 Trials
~~~~~~~~~~~~~

Three trials, not in the flow, each in a folder of its own at three or four threads, judged on the next global
route:

.. code-block:: text

   trial                                              from                     next global route
   a register between 55 and 58.8 ps stays when the   run 19, round 1          argument registers +10.2 to +44.6 ps;
   net above its leaf is driven over 50 um away                                intake registers to +134.5 ps (40 over);
                                                                               after the slew round the argument group
                                                                               +32.3 to +90.0 ps (32 over)
   the tree stage moves a far chain beside its gate   run 20, scan stage       tree: 744 over, worst 105.9 ps;
                                                                               after round 1: 970 over, worst 175.2 ps
   slew round and gate round judged as a pair; the    run 20, slew round       0 over, worst 49.8 ps, 12 clock pins
   gate round skips buffers of the line below a late                           over 60 ps at SS
   gate, and clocks a single register beyond the
   limit from above its leaf buffer

The first two were not taken into the flow. In the first, the intake registers moved by 107 ps between two global
routes of the same tree edits (the net from the intake gate's chain to the gate read 18.8 fF in one and 30.8 fF in
the other), so its effect on the argument group could not be told from the route's own variation, and the slew
round put the argument group late again. In the second, the intake registers read about 90 ps later on the first
global route than on the placement estimate, and the fill gate, whose one driver also feeds the chain, could not
move. The third is the flow's since commit f160af2 (section 2.20).
