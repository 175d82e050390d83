2.14 A repeatable flow, and a tree that meets the port limit at its first global route
-------------------------------------------------------------------------------------

Run 15 is the frozen RTL of commit 2ec433d built twice from empty build folders at twelve flow threads, each from a
clean clone: build A by ``make signoff FLOW_THREADS=12 SIGNOFF_RECORD=1``, and build B by ``make grt checksums
FLOW_THREADS=12`` at low priority beside it. Both were started at commit 3c36fe8. They stopped twice at global
route on faults of the new round rule and were resumed each time after a commit (section 2.14.3), with the stages
before global route kept, so the last tries ran with the flow of commit f7a6d09, in which the tree stage is redone
because its scripts changed. Build A had not reached sign-off when this record was written.

2.14.1 Where two runs parted
----------------------------

Runs 11 to 14 gave the same synthesized netlist, placed DEF and chain file. The stage databases were then compared
object by object (nets and instances in database order, with their pins, masters, places and flags), and the
suspect steps were run again on one input database.

.. code-block:: text

   tree stage          runs 12 and 13: same database; run 11: same objects, 4,075 nets and 4,075 instances
                       (hold buffers and the tree's delay buffers) in another order
   first global route  run 13's tree database, three sessions (12 threads, 1 thread, 1 thread): l2_in registers
                       -12.1 .. +80.3 ps off the core_clk mean at SS in all three
                       run 11's tree database on this machine: -15.2 .. +58.1 ps
   tree stage again    run 13's scan database, four sessions (6, 6 and 1 thread without address randomization,
                       1 thread with it): byte-identical databases, equal to run 13's
   scan stage          runs 12 and 13: same DEF and object order, 160 stored object numbers apart; two builds
                       of commit 949475b: two scan databases again, and two tree databases

The global router and the timer repeated exactly on one database, at one thread and at twelve, and object order
alone moved the intake registers by 22 ps at the first global route. In the scan stage a difference came from the
project's own script. It removed the tie cells and repeaters that the scan inputs had freed in the order of their
Tcl handles, that is, of their memory addresses, and the object numbers that those removals freed were taken by the
cells and nets of later stages. The scan stage now removes them in order of net name, and two scan stages, one with
address randomization and another environment, gave byte-identical databases. Every stage also runs without address
randomization. Run 14's scan database was not kept, so that this was its cause is likely but not shown.

2.14.2 The intake gate's feed
-----------------------------

On run 13's tree the intake gate ``u_fetch.u_gate_intake.u_icg`` stands in the intake gap at (85, 136) um, and its
delay chain runs from ``delaybuf_48_core_clk`` beside it west across ring q1 to ``delaybuf_49_core_clk`` at x = 46 um,
up to the leaf buffer ``clkbuf_leaf_4_core_clk`` and back east to the gate. The first global route took the two
crossings to 131 um (``delaynet_48_core_clk``, 40 by 4 um) and 139 um (``clknet_leaf_4_core_clk``, 39 by 27 um), and
the slew at the gate's clock pin rose from 43 to 93 ps at SS.

.. code-block:: text

   intake path at SS        placement estimate    first global route
   delaynet_48 hop          27.0 ps               44.5 ps
   leaf net to the gate     42.6 ps, 43 ps slew   60.9 ps, 93 ps slew
   gate to its registers    150.6 ps              170.9 ps
   core_clk mean            560.0 ps              579.3 ps

The tree stage now feeds each port gate whose driver lies over 20 um away from the last buffer of its chain within
20 um, and puts the lost latency back with delay buffers at the gate's clock pin. It then balances the port gates on
the placement estimate. On run 13's scan database (trial, before the scan-stage change):

.. code-block:: text

   cts: u_fetch.u_gate_intake.u_icg fed from delaybuf_48_core_clk beside it (driver was 63.2 um away), -129.9 ps,
        7 delay buffers, +6.3 ps left
   clock balance: u_fetch.u_gate_intake.u_icg +18.0 ps, 1 buffers of its chain skipped, -3.1 ps left
   clock balance: u_mbist.u_gate_bist.u_icg +81.9 ps, 4 buffers of its chain skipped, +6.2 ps left

The next table gives the port registers at the first global route after the tree, on the same scan database.

==========================================  ==================  ==================  ==================
Reading at the first global route           run 13's tree       gates fed locally   and balanced
==========================================  ==================  ==================  ==================
``l2_in`` at SS (ps off the mean)           -12.1 .. +80.3      -12.8 .. +33.3      -9.6 .. +27.6
Port registers over 58.8 ps                 436                 2                   0
Worst port register (ps)                    80.3                66.7                48.9
Register clock pins over 60 ps at SS        not counted         227                 213
==========================================  ==================  ==================  ==================

2.14.3 Global-route rounds and their judge
------------------------------------------

Each global-route session now writes the port registers over the limit, the register clock pins over 60 ps at SS and
the worst port register of the database it starts from, and undoes the round before it when that round left more
registers or pins over. The first try undid any round that moved the worst register beyond 45 ps, and so undid the
slew round (208 to 39 pins over, worst register 48.7 to 57.8 ps, none over); the rule was narrowed (commit c867927).
The second try stopped in the gate round with EST-0104, in both builds at the same step, where a delay buffer was
inserted after a gate had moved up its chain; the estimate is now redone after such a move (commit f7a6d09). The
last try logged:

.. code-block:: text

   first global route   6_cts: 0 port registers over, 208 clock pins over 60 ps at SS, worst 48.7 ps
   round 1 (clock)      3 over, 62 pins, worst 60.7 ps: undone; round 2 repeats it from 6_cts and is undone too
   slew round           32 nets over 60 ps, 28 with a sink over 50 um: 0 over, 39 pins, worst 57.8 ps: kept
   gate round           u_mbist.u_gate_bist.u_icg +17.8 ps, 1 buffer skipped; u_dispatch.u_stage_gate.u_icg
                        -20.4 ps, 1 delay buffer: 6 over, 15 pins, worst 67.2 ps: undone
   repair session       from the slew round's database
   last global route    73,051 cells, 10,642.5 um2, setup WNS +0.6 ps at SS, hold WNS +43.3 ps at SS and
                        +8.3 ps at FF, 7,488 hold buffers (7.11% of area), LVT 4.8%; argw_in port registers
                        +4.5 .. +59.6 ps at SS, 3 over 58.8 ps; l2_in -9.7 .. +28.4 ps

The rounds no longer leave the port registers worse than the tree gave them, but they do not converge either: two
of the four were undone, and the repair session itself moved three ungated argument-write registers 1.8 ps past the
limit. Round 2 repeats round 1 exactly once round 1 is undone, which costs one session.

2.14.4 Two builds compared
--------------------------

``make checksums`` of the two builds, after the last try:

.. code-block:: text

   1_synth.v        cbb8eec7957dccaf...   both          7_grt_clock1     72f02b775c7f2400...   both
   2_floorplan.odb  2ffaf31ef31713ee...   both          7_grt_clock      72f02b775c7f2400...   both
   3_pdn.odb        19ff216ed067746e...   both          7_grt_slew       87caac5e8766ea99...   both
   4_place.odb      a104193ba1ff6a67...   both          7_grt_balance    101851f2bf160b61...   both
   4_place.def      404ae6187b719077...   both          7_grt_func       fbfa32eb / 6bf07e75   differ
   scan_chains.txt  39f79a3203f1cf75...   both          7_grt_shift      55e7c3d0 / 5f4a7e29   differ
   5_scan.odb       5119732b8ca7a6b9...   both          7_grt_capture    daa3efd4 / 15376a5a   differ
   6_cts.odb        588ba861bca482dc...   both          7_grt (last)     c0dcc107 / 9ec8cd08   differ

The databases agree byte for byte through the gate round. From the repair session on the files differ, but for the
repair session and for the last global route the DEF written from each, the nets and instances in database order
with their pins, masters, places and flags, and every global-route guide are identical in the two builds, as are the
repair session's log and the stage's summary. What differs lies in data that none of these show; it was not found.
Whether the repair session repeats at one thread was not measured: the two single-thread sessions on the slew
round's database were stopped unfinished when this record was written.

2.14.5 What was not reached
---------------------------

Build A was in detailed routing when this record was written, so run 15 has no routed database, ECO, sign-off run
or hand-off set, and release 1.0.1 was not made. The ECO's reroute of new cells and the clock pins that the
sign-off's slew item does not count remain open (README, Release).
