2.8 Port gates balanced at global route
---------------------------------------

Run 9 is the frozen RTL of commit 2ec433d with the flow of commit d767c97 and the constraints of commit 8053906. It
takes up the four classes that run 8's sign-off left open. Synthesis, floorplan and power grid were taken from run 8,
since none of their inputs changed, and placement onwards was built again at ten to twelve flow threads.

The causes, read from run 8's reports, were these:

- The tree builder balanced each clock gate's subtree with a chain of delay buffers ahead of the gate. The chain of
  the fetch intake gate (eleven buffers) came out about four buffers too long, so its 266 port registers arrived up
  to 107 ps after the mean at SS, against 58.8 ps. The same late clock gave the ``fill_tag`` hold misses at FF and
  the intake-tag setup miss.
- The placement-stage estimate of those arrivals was up to 80 ps off the routed figure, while a global route of the
  tree's database came within 20 ps of it (run 8: intake gate +61 to +102 ps at global route, up to +107 ps routed).
- The BIST select copies beside the ten macros hung on one leaf buffer of the BIST gate's subtree (13 sinks, 54.6 fF,
  119 ps at SS), the clock-pin slew miss at TT.
- The pre-route repairs ran with no setup margin and a 5 ps hold margin, under the flow's constraints only, so the
  shift and capture hold paths reached the routed database unrepaired.

The flow now corrects the tree at global route (Plan, Timing margins and Clock tree). The port-register spread is
reported by interface and corner at the tree and at global route (``cts_port_skew.txt``, ``grt_port_skew_*.txt``).
The typical corner is not loaded in the flow, so its spread is sign-off's alone.

.. code-block:: text

   placement   flow setup WNS -4.1 ps TNS -9.7 ps, 55.7% utilization
   scan        16 chains of 738 or 739 flops, 2 lockup latches (chain 10)
   tree        setup WNS +17.6 ps (placement estimate, margin 30 ps), no hold repair
               64,298 cells, 9,694.7 um2, 1,525 clock buffers

Port-register arrival against the core_clk mean at SS, in ps, by the clock gate above the registers. The tree
column is the placement estimate after the tree, the others are on global-route parasitics.

.. code-block:: text

   gate                        registers   tree          global route    corrected
   fetch intake                266         +21.9 +36.0   +26.5 +54.4     -1.7 +30.4
   fill write                  54          -16.4 -5.0    -21.4 -2.4      -21.2 +32.0
   dispatch output             256         -4.0 +11.7    -6.8 +25.1      -6.3 +54.4
   ungated (root)              145         +24.0 +121.6  +20.1 +104.7    +19.6 +83.7
   BIST                        1           +90.8         +64.8           +6.2
   port registers over 58.8    -           48            8               1

The correction moved the intake gate up its chain by one buffer and the BIST gate by six, and clocked the core reset
synchronizer's output register (``u_reset_core.rst_q_reg``) from above its leaf buffer twice. It split 23 clock nets
whose sinks saw more than 60 ps. The one register still over the limit is ``u_reset_core.rst_q_reg`` at +83.7 ps
(SS) and +74.7 ps (FF). One split had put it behind a buffer of its own (+134.6 ps), and the two moves took back
only part of that.

The repairs then ran on a new global route of the corrected tree, first under the flow's constraints, then hold
under ``shift`` and ``capture``, then the flow's constraints again. Global routing ended with no overflow (M2 at
54.1% of its resources, M3 at 47.2%, M4 at 40.0%; 1,055 mm of global wire).

.. code-block:: text

   global route, flow constraints     before repair   after repair   after the test modes and the last pass
   setup WNS slow (ps)                -60.9           -5.5           +7.1   (TNS 0)
   hold WNS fast (ps)                 -161.5          -19.6          -0.1
   shift hold (worst, both corners)   -               -193.5, +14.8 after its pass
   capture hold                       -               +14.8, +20.0 after its pass
   hold buffers                       -               6,407          6,597, 6.33% of cell area
   cells, area                        -               71,553         71,757, 10,521.4 um2, 4.3% LVT, no SLVT

Each mode read on the final global-route database (its own constraints, global-route parasitics):

.. code-block:: text

   mode      setup SS (ps)   TNS (ps)   hold SS (ps)   hold FF (ps)   TNS FF (ps)
   func      +7.1            0          +28.9          -0.1           -0.1
   bist      -16.4           -171.4     +43.8          +20.0          0
   tap       +7.1            0          +40.7          -0.1           -0.1
   shift     +71.4           0          +28.9          -13.6          -13.7
   capture   +71.4           0          +28.9          -13.6          -13.7

The last pass under the flow's constraints took back part of the test-mode repair: ``shift`` and ``capture`` ended at
+14.8 and +20.0 ps after their own passes and at -13.6 ps after it, on ``rst_core_n`` into
``u_reset_core.meta_q_reg``. That register hangs on the split net that made ``rst_q`` late, and its scan input held
the flow's hold repair at -78.9 ps for most of an hour. ``bist`` is not among the modes that the flow repairs, and
its setup misses by 16.4 ps. The margins of 20 ps were therefore not reached at global route.

The stage times, at ten threads to the tree and twelve from global route (the machine also ran a CI rehearsal and
checks of other work beside it):

.. code-block:: text

   placement 32 min, scan 0.5 min, clock tree 17 min,
   global route: clock corrections 17 min, flow repair 117 min (of which about 85 min hold repair of 7,281
   endpoints, which inserted only a few hundred buffers after the first minutes), shift 2.4 min, capture 2.4 min,
   last flow pass 5 min

Moving the whole hold repair from the tree stage to global route cost more than an hour, because each change is
timed on routed parasitics, and the one endpoint that it could not fix kept it busy. The next run gets back a hold
repair after the tree with the global-route margin, leaving global route the remainder.

What the run leaves open, with the fix that follows from it:

- The slew split puts a buffer at the far group's centre, which adds its delay to that group. It made the core reset
  synchronizer about 30 ps later at SS (65 ps through the split buffer and its wire at FF) and caused both the
  remaining port-register miss and the reset hold misses. A split must
  not add delay to a port register or a synchronizer: its buffer goes beside the driver, or the group joins the
  nearest leaf of its own gate.
- The test-mode passes and the flow pass have to repeat until no mode moves, and ``bist`` joins them.
- The detailed route was started after global route at fourteen threads and stopped with the session after its
  first iteration. That iteration left 22,688 violations, as runs 7 and 8 did (22,851 and 22,974), with the same
  share on M2 (6,630 end-of-line keep-out, 3,215 recheck, 1,633 short, 1,144 end-of-line). It took 40 min 27 s and
  8.6 CPU hours, against 39 min 49 s and 7.6 CPU hours at twelve threads in run 8, so fourteen threads buy nothing
  and twelve stay the setting. The count does not follow the placement density (0.62 in run 7, 0.45 since) or the
  repairs, which points at pin access on M2 rather than congestion. The router writes its markers from the second
  iteration on, and none after the first (section 2.8.1 reads them).
- A held-net ECO route was tried on run 8's database: the nets that keep their wires were made special with their
  shapes copied into special wires, so that the router would take only the changed ones. Pin access then crashed
  (SIGSEGV in ``odb::dbITerm::setAccessPoint``), and without a new pin access the router stopped on stale guides
  (DRT-0218 on 1,002 of 1,897 changed nets). The ECO keeps the plain reroute, which costs about as much as the route.
- The sign-off of the func-mode scan-pin constraints is not yet judged by a full run; the early run of CI passes
  ``sdc`` (54 of 54), ``constrained`` (40 of 40) and ``exceptions`` (3 of 3) with them.

2.8.1 Detailed route and final stage
------------------------------------

The global-route database of run 9 was routed to the router's end in a session of its own at twelve threads, with
the route script of commit 3792df6. The final stage, the ECO and the sign-off then ran on a clean clone of that
commit, with the ECO of commit 4f31f4c, which changes only the ECO script, its settings and its make rules (section
2.8.2). The route left no violation after eight iterations and took 2 h 53 min (29.6 CPU hours), against 2 h 46 min
in run 8, while the machine also ran three other flow sessions of three threads or less.

The table gives each router iteration, with its violations at the end, its time and its memory.

.. code-block:: text

   iteration           violations   elapsed    CPU        peak memory
   0                   22,688       50:26      8:34:01    30.6 GB
   1                   2,553        1:10:24    11:57:09   33.9 GB
   2                   1,279        31:45      5:54:32    33.9 GB
   3                   25           15:34      2:32:40    33.9 GB
   4 to 6 (guides)     14, 4, 4     2:00       0:05:05
   7 (stubborn)        0            3:10       0:33:29
   total               0            2:53:28    29:37:03

The markers of iteration 1 do not point at the power grid. Of its 2,553 markers, 1,522 are on M2 (948 end-of-line
keep-out, 225 recheck, 209 end-of-line spacing). They show no phase against the M5 straps, only 3 involve a supply
net, and they sit in the middle of the rows, between the rails. For 1,140 of the 1,439 that lie over a cell, both
nets of the marker are pins of that cell, so the router cannot reach the pins of one cell without breaking the
end-of-line rules of M2 between them. A few complex gates give most of them. The table counts the markers on M1,
V1, M2 and V2 over each master:

.. code-block:: text

   master        markers   instances   per instance
   OA211x2       307       3,910       0.079
   AO221x1       296       313         0.946
   SDFHx1        188       10,981      0.017
   AO32x1        159       1,004       0.158
   AO33x2        43        131         0.328
   OA222x2       38        256         0.148
   OA33x2        15        97          0.155
   every other master of more than 100 instances: below 0.07 per instance

The same database holds 2.8 million V1 cuts of the power grid, since the M1 and M2 rails are joined along their
whole length, and the router loads 2.98 million V1 shapes into every iteration. Section 2.8.3 gives the test of a
grid with one cut each 0.54 um.

The final stage, under the flow's constraints with extracted parasitics, is close to the global-route figures. Setup
moved 9.1 ps from global route, less than the 20 ps margin, and hold at FF improved.

.. code-block:: text

   final stage (flow constraints)   setup WNS -2.0 ps, TNS -3.2 ps at SS
                                    hold WNS +32.4 ps at SS, +2.5 ps at FF
                                    71,757 cells, 10,521.4 um2, 4.3% LVT, no SLVT
                                    hold buffers 6,597 (6.33% of area), clock buffers 1,525 (3.65%)
                                    core_clk mean arrival 546.0 ps at SS, 313.3 ps at FF
   final stage time                 7 min, GDS included

2.8.2 ECO by flavor swaps
-------------------------

The ECO of commit 4f31f4c swaps a cell's threshold flavor on the routed database before it inserts anything, since
an R cell and its L twin have the same outline and pins and need no new wire. It was run with ``ECO_REROUTE=0``, so
a pass that still misses after its swaps writes its database without the reroute, which would cost about as much as
the route itself. The reroute was not run in this run.

.. code-block:: text

   pass    before                                  swaps       after                                time
   shift   hold +32.4 ps at SS, -22.2 ps at FF     3 (L to R)  hold -17.7 ps at FF, one endpoint    4 min
   flow    setup -2.0 ps, hold +5.7 ps at FF       7 (R to L)  setup +7.0 ps, hold +5.7 ps at FF    4.5 min
   GDS     streamed again for the swapped masters                                               0.5 min

The shift pass leaves one endpoint 17.7 ps short at FF, ``rst_core_n`` into ``u_reset_core.meta_q_reg/D`` (section
2.8.4), where every cell on the path is already the slowest flavor that the flow uses.

2.8.3 Power-rail cuts and the router
------------------------------------

The grid of run 9's global-route database was built again with one V1 cut each 0.54 um between the M1 and M2 rails,
in place of the cuts along the whole overlap, and the router's first iteration was run on it alone at eight
threads, beside the sign-off run. V1 cuts fell from 2,802,093 to 188,027, and every other layer's cuts stayed the
same.

.. code-block:: text

   first iteration              violations   CPU        peak memory   threads
   run 9 as routed              22,688       8:34:01    30.6 GB       12
   0.54 um V1 pitch             22,688       7:42:31    21.1 GB       8

The violations were the same in count and in kind on every layer, so the rail cuts do not cause them. They cost a
tenth of the first iteration's CPU time, and the next run takes the sparse cuts. The violations follow the cells of
section 2.8.1, and the next run keeps AO221x1, AO32x1, AO33x2, OA222x2 and OA33x2 out of synthesis and repair.
OA211x2, with 307 markers on 3,910 instances, is the next in line if the route is still slow. Neither change has yet
been routed.

2.8.4 Sign-off of the ECO stage
-------------------------------

``make signoff`` judged the ECO stage with the sign-off command on the clean clone. The command reported SIGNOFF
FAIL, with 24 checks passed, ``crossings`` and ``electrical`` failed, and ``slack``, ``clocks`` and ``sdc`` open. The
``electrical`` failure is the pending row of run 8, under which nothing fails any more. The ``crossings`` failure
is an entry that named the chain-10 end bit of run 8's stitching (``u_tap.dr_shift_q[31]_reg``), while run 9's
chain 10 ends on bit 15. The entry now names every bit of the register by a pattern (commit 6b550aa), and
``--only crossings`` on the same database then passed 22 of 22 items.

The table gives the worst slack of each mode at each corner, in ps.

.. code-block:: text

   mode              setup SS   setup TT   setup FF   hold SS   hold TT   hold FF
   func, tap, bist   +7.0       +173.8     +237.8     +32.4     +18.1     +5.7
   shift, capture    +137.6     +261.4     +326.1     +32.4     +18.1     -17.8

The one hold miss is ``rst_core_n`` into ``u_reset_core.meta_q_reg/D`` in ``shift`` and ``capture`` at FF, on one
endpoint of 38,106. Port registers of ``core_clk`` sit up to 106 ps from their mean at SS, 17 of 741 over the
limit of 58.8 ps (run 8: 267 of 757), the worst ``u_req_sync.sync_q_reg`` at 652 ps against 546 ps; 2 are over at TT
and FF. Clock-pin slew at TT is 171.5 ps on ``u_reset_core.rst_q_reg/CLK``, with 64 of 11,828 pins over 60 ps. The
registers that remain over both limits are synchronizer stages and port registers that the slew split and the
single-register moves of section 2.8 put behind buffers of their own. ``sdc`` keeps the three ``scan_out`` items of
a database stitched before the ``scan_mode`` gate.

.. code-block:: text

   routing         0 router violations, 934.6 mm of wire on M2 to M7, 864,074 vias
   drc, lvs        pass
   ir              1.52% (10.6 mV) at 53.9 mW
   power           53.9 mW in the workload at TT, 36.1 mW of it in the macros
   cells           71,757 placed (61,300 synthesized), 57.6% utilization
   mutants         93.3% and 100% (control); survivors: the BIST ring-range compare and a lane's busy term
   bench, gatesim  17 of 17 and 24 of 24
   coverage        99.9% of lines, 99.8% of branches

The BIST ring-range survivor is new. It follows from the bench's single-macro fault case, which took macro 5, an
odd ring. The mutant stops the first BIST pass from testing the even rings, so only a fault in an even ring shows
it. The case now takes macro 2 (commit 955ee52), and a mutants run with it leaves only the busy-term survivor.

2.8.5 Stage times
-----------------

The table gives each stage of run 9 with its threads. Placement to global route ran in session 4, the rest in one
session beside other flow work, so the times are those of a shared machine.

.. code-block:: text

   stage                         threads   time
   placement                     10        32 min
   scan                          4         0.5 min
   clock tree                    10        17 min
   global route, all sessions    12        144 min (hold repair about 85 min)
   detailed route                12        173 min
   final stage and GDS           8         7 min
   ECO, two passes, and GDS      8         9 min
   views                         8         7 min
   sign-off command              8 jobs    71 min (the timing audit of tap last)
   own scripts and hand-off      2 to 3    17 min (hand-off 13 min, idle power 8 min, side by side)

The stages to GDS took 6 h 22 min and the sign-off with the scripts another 95 min, against the aim of four hours
at twelve threads for the whole. Global route and detailed route are the stages to shorten. The hold repair moves
back to the clock tree in the script under development, and the cell changes of section 2.8.3 address the router's
first two iterations, which took two of its three hours.

The own scripts all passed on the ECO stage: ``check_chains_routed`` (16 chains of 738 or 739 flops, 2 lockup
latches), ``check_cells`` (no SLVT, 4.3% LVT, hold buffers 6.33% of cell area), ``check_outline``,
``shift_sim_final`` (16 chains in 803 cycles at 10 ns), ``fourstate_final``, ``idle_power`` (idle 7.0% of the
workload's standard-cell power, 98.3% of flops gated) and ``handoff`` (13 files and the manifest). The scripts after
``check_outline`` were run by hand with the stages marked as built, since ``make`` took the constraints of commit
3792df6 as a new input to the placement of session 4 and began to place again.

CI on a clean clone of commit 1f3180b, which adds the cell and rail-cut changes, passed in 38 min. Its placement met
the flow's constraints within 6.5 ps at SS (run 9: 4.1 ps), with 0.3 ps in ``func``, ``bist`` and ``tap``.
