2.20 Paired slew and gate rounds
--------------------------------

Run 21 is the mended RTL of commit 1934cec on the fixed outline with the flow of commit f160af2, in which the slew
round and the gate round at global route are judged as a pair, the gate round skips buffers of the delay line below
a late gate whose nearest move up its chain would leave it more than 15 ps off, and it clocks a single port register
beyond the port limit from above its leaf buffer. It was built in a clean clone of commit f160af2 by ``make eco
FLOW_THREADS=12``, with the stages up to the tree copied from run 20 (section 2.19): their inputs have the same
content at both commits, so make took them as built and started at global route. A second clean clone of commit
f160af2 (build B) built those stages again from an empty build folder, and its databases from synthesis to the tree
are byte for byte those of run 20; build B then went on to global route beside run 21's detailed route.

2.20.1 Rounds at global route
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   round                    port-register readings over   clock pins over 60 ps at SS   worst port register
   tree (input)              10                           211                            59.2 ps
   round 1 (clock)          626                            61                           108.5 ps   undone
   round 2 (clock)          (the tree's database, since round 1 from it was undone)
   slew round               538                            18                           116.1 ps   judged with the gate round
   gate round (pair)          0                            12                            49.8 ps   kept
   second slew round          0                             0                            53.5 ps   kept

Rounds 1 and 2 and the slew round repeat run 20's exactly. The gate round then read its input's 266 intake
registers at +105.8 ps on average and moved the intake gate four buffers up its chain (the far delay line, whose
buffers stand together, so the wire to the gate did not change); it gave the fill gate, at -16.0 ps, one delay
buffer, and clocked ``u_reset_core.rst_q_reg`` (+108.7 ps after the slew round split its net) from above its new
leaf buffer. The second slew round split the five nets still over 60 ps and took the last slow clock pins to 0.
Its result, which the repair session started from:

.. code-block:: text

   group                                  registers   at SS (ps)
   fetch intake gate                      266         -53.5 to -13.9
   fetch fill gate                         54         -12.6 to +4.6
   argument write registers (no gate)     145         +36.7 to +52.6
   dispatch output gate                   256         +2.7 to +27.8
   core_clk mean                                      566.9 at SS, 328.0 at FF

At FF the L2 input registers read -12.1 to +10.7 ps and the argument input registers +25.9 to +45.0 ps.

The repair session read setup WNS -156.1 ps and hold WNS -102.2 ps before it, and left setup -46.9 ps at SS (TNS
-135.0 ps) and hold -50.3 ps at FF, with 7,866 hold buffers. Its worst setup path runs from ``fill_tag[6]`` into
``u_fetch.intake_tag_q[6]_reg`` through two hold buffers: the intake registers capture 82 ps before the core_clk
mean at SS, where the SDC launches the 640 ps input budget, while at FF, where hold is repaired with its margins, they
sit at -13.4 to +10.7 ps, so the same path needs delay for hold at FF and has none to spare at SS. Run 19's repair
session read -43.6 ps on the same kind of path. The mode sessions then repaired hold under the shift, capture and BIST
constraints and the flow's SDC again. The last global route:

.. code-block:: text

   last global route    75,465 cells, 10,924.8 um2, setup WNS -1.8 ps at SS (TNS -1.8 ps), hold WNS +30.6 ps
                        at SS and -34.6 ps at FF (TNS -62.8 ps), 8,013 hold buffers (7.37% of area), LVT 4.1%;
                        no port register over its limit (intake registers -53.3 ps, argument registers +52.7 ps
                        at SS); no clock pin over 60 ps at SS

The worst setup path is ``argw_data[12]`` into ``u_argstore.write_data_q[12]_reg``, through three hold buffers.

Detailed routing started from this database and was stopped by a shutdown of the machine before it ended. The
build folder went with the machine, as did build B's, which had reached the functional repair session at global
route. Run 22 (section 2.21) builds the same flow again from an empty build folder.

