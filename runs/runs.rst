==========================
Barrow-CP Run Record
==========================

Each run that decided something is listed below, failed ones included. Setup figures are at the slow corner (SS,
0.63 V, 100 C) with 5% derates and 35 ps setup uncertainty, and hold figures at the fast corner. Placement-stage
timing uses ideal clocks and estimated wire parasitics. Area is standard-cell area without macros, from OpenROAD,
except for run 1, whose area is Yosys's total less the macros' Liberty area.

1. Runs
=======

The table gives the stage each run reached and its main figures. Overflow and DRC counts start at global and
detailed routing, so earlier runs show a dash.

====  ==========================  ===========  ==========  ============  ==========  ========  =====  ==========
Run   Name                        Stage        WNS (ps)    TNS (ps)      Hold (ps)   Overflow  DRC    Area (um2)
====  ==========================  ===========  ==========  ============  ==========  ========  =====  ==========
1     first synthesis             floorplan    -568.5      -347,649      +5.7        -         -      9,414
2     first placement             placement    -256.1      -1,510,625    +16.7       -         -      9,383
3     adders and buffering        placement    -33.5       -10,791       +8.6        -         -      9,560
4     scan stitching              scan         -33.5       -10,791       +8.6        -         -      9,560
5     argument banks in scan      scan         -65.7       -18,273       +8.4        -         -      9,490
6     first tree and route        global rt.   -192.9      -203,384      +1.1        0         -      10,324
7     first full pass             GDS          -35.9       -315          -3.7        0         22851  9,818
8     frozen RTL, full route      final        -24.8       -233          -16.3       0         0      10,298
9     port gates balanced         ECO          +7.0        0             +5.7        0         0      10,521
10    hold after the tree         ECO          +6.7        0             -5.8        0         0      10,598
11    synchronizers centred       ECO          +5.1        0             +10.3       0         0      10,660
12    far leaf nets               ECO          +5.1        0             -6.0        0         1      10,622
13    launch clocks, release      ECO          +4.1        0             +3.3        0         0      10,627
14    clean rebuild of 1.0        global rt.   -60.6       -1,192        -56.7       GRT-0116  -      10,690
15    repeatable flow, 2 builds   global rt.   +0.6        0             +8.3        0         -      10,643
16    clock sinks, 2 builds       final        -27.9       -134.4        -8.6        0         0      10,722
17    pinned placement, 2 builds  global rt.   -3.9        -10.1         +5.8        -         -      -
18    content repeat, release     ECO          +5.3        0             +2.7        0         0      10,725
19    mended RTL                  ECO          +6.4        0             +2.2        0         0      10,895
20    fixed outline               global rt.   +3.6        0             +1.3        0         -      10,887
21    paired rounds               global rt.   -1.8        -1.8          -34.6       0         -      10,925
22    mended RTL, new machine     ECO          +5.5        0             -19.7       0         0      10,924
23    parked fetch at a stop      ECO          +5.0        0             +8.5        0         0      10,848
24    third slew round, release   ECO          +10.0       0             +7.3        0         0      10,847
====  ==========================  ===========  ==========  ============  ==========  ========  =====  ==========

Runs 1 and 2 were made on the first integrated RTL, runs 3 and 4 on the RTL of commit 6638446 with the flow of
commit d7ec232. WNS and TNS in the table are those of the flow's own constraints (functional clocks, test pins
free). The mode constraints of run 3 give -31.7 ps in ``func``, ``bist`` and ``tap`` and +286.4 ps in ``shift`` and
``capture``. Run 5 is the RTL of commit 39b1542, in which ``scan_mode`` also holds the argument banks' chip
enables low. Its mode constraints give -50.6 ps (TNS -2,873 ps) in ``func``, ``bist`` and ``tap`` and +278.9 ps in
``shift`` and ``capture``. Run 6 is a trial of the clock-tree and global-route scripts on the database of run 4. Run 7 is the RTL of commit
93a6eb5 taken to GDS, with the detailed route stopped after its first iteration. Its figures are from the final
stage with extracted parasitics under the flow's constraints, and its DRC count is the router's own. Run 8 is the
frozen RTL of commit 2ec433d, routed to the router's end; its row gives the final stage before the ECO, in the same
terms, and its record gives the ECO and the sign-off run. Run 9 is the same RTL with the clock tree corrected and
hold repaired in every test mode at global route, routed to the router's end and finished by an ECO of flavor swaps;
its row is the sign-off run of the ECO stage (setup at SS and hold at FF in ``func``, ``bist`` and ``tap``), and its
record gives each mode and stage. Run 10 is the same RTL from an empty build folder with hold repaired after the
tree, the clock corrections in sessions of their own and swaps only in the ECO; its row is the sign-off run of the
ECO stage. Run 11 is the same RTL from an empty build folder with the reset synchronizers at their clocks' register
centroids, a slew round and a gate round at global route and 30 ps more hold asked of the core_clk input paths there;
its row is the sign-off run of the ECO stage, whose swaps closed setup without a reroute. Run 12 is the same RTL
from an empty build folder, in which the slew round at global route also splits every register clock net that
reaches over 50 um from its driver, and a buffer that drives a lone far group moves to it; its row is the sign-off
run of the ECO stage. Run 13 is the same RTL and flow from an empty build folder with an ECO that also slows a
failing hold path's launch clock buffer and applies wire patches; its row is the sign-off run of the ECO stage,
which gives SIGNOFF PASS, and it is the run of release 1.0. Run 14 is a clean checkout of the release commit built
from an empty build folder on a second machine of the same kind; it stopped at the last global route with
overflow (GRT-0116), and its row gives the repair session at global route. Run 15 is the same RTL built twice from
empty build folders with the scan stage's removal order fixed, port gates fed locally in the tree stage and judged
rounds at global route; its row gives the last global route, which both builds reached with the same content.
Run 16 is the same RTL built twice from empty build folders with a buffer at every macro clock pin and the clock
gates' pins in the slew rounds; its row gives the final stage, before the ECO. Run 17 is the same RTL built twice
to global route with placement at one thread and a second slew round; its row gives the last global route. Run 18 is
the same RTL built twice from empty build folders with the repair sessions at global route on one thread, build A
through sign-off; its row is the sign-off run of build A's ECO stage, which gives SIGNOFF PASS, and it is the run of
release 1.0.1. Run 19 is the RTL of commit 1934cec, which mends four faults found at the pins of release 1.0.1, built from an
empty build folder with the global-route rounds judged on port registers first; its row gives the ECO stage from
the flow's own summary. Run 20 is the same RTL on the outline fixed at RTL freeze, from an empty build folder; its
row gives the last global route, after which it was stopped in detailed routing. Run 21 is the same RTL with the
slew and gate rounds at global route judged as a pair; its row gives the last global route, after which a shutdown
of the machine stopped its detailed routing. Run 22 is the same RTL and flow from an empty build folder on a new
machine; its row is the sign-off run of an ECO stage of flavor swaps without a reroute, which gives SIGNOFF FAIL on
two hold misses at FF, since the ECO's reroute of the hold buffers that they need stopped on DRT-1231. Run 23 is the RTL of commit 1d0c15f, which also
withdraws a parked fetch request when its queue stops at END or in error, with a second hold repair in the last
global-route session, from an empty build folder; its row is the sign-off run of an ECO stage of flavor swaps,
which gives SIGNOFF FAIL on the clock-pin slew of two registers (68.1 ps at TT, limit 60 ps), with setup and hold
met. Run 24 is the same RTL with the slew rounds at global route judged by the slowest clock pin and a third slew
round, its stages up to the tree kept from run 23's build folder; its row is the sign-off run of an ECO stage of
flavor swaps, the run of release 1.1.

2. Records
==========

.. include:: run01_first_synthesis.rst
.. include:: run02_placement.rst
.. include:: run04_scan.rst
.. include:: run05_placement_spread.rst
.. include:: run06_backend_trial.rst
.. include:: run07_first_full_pass.rst
.. include:: run08_frozen_rtl.rst
.. include:: run09_clock_balance.rst
.. include:: run10_hold_after_tree.rst
.. include:: run11_synchronizers_and_port_hold.rst
.. include:: run12_far_leaf_nets.rst
.. include:: run13_release.rst
.. include:: run14_rebuild_v1_0.rst
.. include:: run15_repeatable_flow.rst
.. include:: run16_clock_sinks.rst
.. include:: run17_pinned_placement.rst
.. include:: run18_content_repeat.rst
.. include:: run19_rtl_mends.rst
.. include:: run20_fixed_outline.rst
.. include:: run21_paired_rounds.rst
.. include:: run22_mended_rebuild.rst
.. include:: run23_lane_stop.rst
.. include:: run24_third_slew.rst
