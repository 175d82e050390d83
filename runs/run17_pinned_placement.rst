2.16 Two builds of the pinned flow through global route
-------------------------------------------------------

Run 17 is the frozen RTL of commit 2ec433d built twice from empty build folders with the flow of commit 71817ac,
each from a clean clone, by ``make grt checksums content_checksums FLOW_THREADS=12`` at low priority. It adds to
run 16's flow the second slew round at global route, the rule for slow nets with one group of sinks, and placement
at one thread. Both builds stop at the last global route by design, so run 17 has no routed database; it was made to
compare two builds and to try the new rounds.

2.16.1 Two builds compared
--------------------------

``make checksums`` of the two builds, byte for byte (first eight digits):

.. code-block:: text

   1_synth.v        cbb8eec7   both          6_cts.odb          8fe68129   both
   2_floorplan.odb  2ffaf31e   both          7_grt_clock1.odb   0441e156   both
   3_pdn.odb        19ff216e   both          7_grt_clock.odb    8fe68129   both (the tree database, taken)
   4_place.odb      a104193b   both          7_grt_slew.odb     8bdc3578   both
   4_place.def      404ae618   both          7_grt_balance.odb  fe1d0df9   both
   scan_chains.txt  39f79a32   both          7_grt_slew2.odb    6ab1220d   both
   5_scan.odb       5119732b   both

From the repair session on the bytes differ (7_grt_func 8ebec9ec / 05f2f91d, last global route 52cdab7f / b343683a), as in run 15, while ``make content_checksums`` gives the same sums in both builds at every stage through the last global route. The repair session at twelve threads is the step that varies; it is not pinned. Last global route: setup WNS -3.9 ps at SS, hold WNS +5.8 ps at FF.

Both placement sessions ran at one thread and gave the bytes that build A of runs 15 and 16 gave at eight threads
(``a104193b``), and the tree stage gave run 16's tree database (``8fe68129``). The two trial sessions at one thread
of section 2.15.3 gave other bytes (``e3d76216``) with the same DEF; they ran from a copy of the flow's scripts in
another folder, which is the only difference found, and it was not pursued.

2.16.2 Global-route rounds
--------------------------

.. code-block:: text

   first global route   6_cts: 0 port registers over, 183 clock pins over 60 ps at SS, worst 30.2 ps
   round 1 (clock)      6 over, 62 pins, worst 67.9 ps: undone; round 2 not run
   slew round           23 nets over 60 ps, 31 with a far sink: 0 over, 44 pins, worst 52.7 ps (run 16:
                        74 pins, 55.8 ps)
   gate round           u_fetch.u_gate_intake.u_icg +17.0 ps, 1 buffer skipped; u_mbist.u_gate_bist.u_icg
                        +29.9 ps, 1 buffer skipped: 0 over, 26 pins, worst 55.1 ps: kept
   second slew round    2 nets over 60 ps, 6 with a far sink: 0 over, 45 pins, worst 50.8 ps: undone
   repair session       from the gate round's database

The rule for slow nets with one group took the slew round from 74 to 44 clock pins over 60 ps at SS. The second
slew round, which on run 16's gate-round database had taken 27 pins to 17, here left 45 where it found 26, and the
judge undid it. So the second round does not converge either, and the argument-bank net of section 2.15.1 is
not known to be cured; which nets the undone round made slow was not read.
