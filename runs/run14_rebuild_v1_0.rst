2.13 A clean rebuild of release 1.0 stops at global route
---------------------------------------------------------

Run 14 is a clean checkout of commit 24d10ac (tag ``v1.0``, the release commit of run 13) with an empty build folder,
built by ``make signoff FLOW_THREADS=12`` on a second machine of the project's kind (15 cores, 48 GiB). It stopped
after 2 h 38 min in the last global-route session with GRT-0116 ("Global routing finished with congestion"), and make
exited 2. Nothing after global route was built, so the run has no routed database, sign-off run or hand-off set.
Release 1.0 therefore does not yet rebuild from its commit: its sign-off stands for run 13's build alone.

The figures below were read from that run's reports and stage logs.

.. code-block:: text

   synthesis           61,553 cells with the ten macros, 11,826 flops (same netlist checksum as run 13)
   placement, scan     placed DEF and chain file with run 13's checksums
   tree stage          70,117 cells, setup WNS +22.0 ps at SS, 5,360 hold buffers (5.25%): run 12's figures
   first global route  l2_in port registers -14.9 .. +58.4 ps off the core_clk mean at SS (-8.4 .. +52.4 at FF),
                       none over 58.8 ps; runs 12 and 13 read +80.3 ps there (266 over), run 11 +58.1 ps
   clock round 1       u_fetch.u_gate_intake.u_icg +45.8 ps, 1 buffers of its chain skipped, -3.6 ps left
                       next global route: -11.4 .. +39.2 / -8.6 .. +44.8 ps, none over
   clock round 2       +26.9 ps, 1 buffers of its chain skipped, -15.3 ps left
                       next global route: -18.4 .. +19.1 / -4.6 .. +18.8 ps, none over
   slew round          17 nets over 60 ps, 17 with a sink over 50 um from the driver
                       next global route: -11.0 .. +62.4 / -7.6 .. +68.6 ps, 5 / 131 registers over
   gate round          +49.6 ps, 1 buffers of its chain skipped, -4.5 ps left
                       next global route: -13.9 .. +77.2 / -10.7 .. +83.6 ps, 191 / 266 registers over
   repair session      setup WNS -60.6 ps at SS (TNS -1,191.9 ps), hold WNS -56.7 ps at FF (TNS -1,904.7 ps),
                       73,387 cells, 7,675 hold buffers (7.25% of cell area; run 13 6.93%)
   test-mode hold      182 hold buffers in shift, 2 in capture, 5 in bist
   last global route   73,597 cells after repair_design and legalization; GRT-0116, make exits 2

Two faults show. First, the flow's result depends on which way a run happens to go: the tree stage gave the same
reports as runs 11 to 13, and the first global route after it read the intake registers 22 ps apart from runs 12
and 13. Second, the clock corrections at global route do not converge: each round edits on the placement estimate
and is judged only by the next session's global route, and the slew and gate rounds left the port-register spread
worse than they found it (from +19.1 ps to +77.2 ps at SS). The repair session then could not close setup and hold
around the intake registers, and its buffers overflowed the last global route.
