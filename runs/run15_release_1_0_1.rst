2.14 A repeatable flow and a tree that meets the port limit: release 1.0.1
-------------------------------------------------------------------------

Run 15 is the frozen RTL of commit 2ec433d built twice from empty build folders at twelve flow threads, once by
``make signoff FLOW_THREADS=12 SIGNOFF_RECORD=1`` (build A, the release run) and once through the last global route by
``make grt checksums FLOW_THREADS=12`` at low priority beside it (build B), each from a clean clone of commit 3c36fe8.

2.14.1 Where two runs parted
----------------------------

Runs 11 to 13 and run 14 gave the same synthesized netlist, placed DEF and chain file. The stage databases were
then compared object by object (nets and instances in database order, with their pins, masters, places and flags)
and the suspect steps were run again on one input database.

.. code-block:: text

   tree stage          runs 12 and 13: same database; run 11: same objects, 4,075 nets and 4,075 instances
                       (hold buffers and the tree's delay buffers) in another order
   first global route  run 13's tree database, three sessions (12 threads, 1 thread, 1 thread): l2_in registers
                       -12.1 .. +80.3 ps off the core_clk mean at SS in all three
                       run 11's tree database on this machine: -15.2 .. +58.1 ps
   tree stage again    run 13's scan database, four sessions (6, 6 and 1 thread without address randomization,
                       1 thread with it): byte-identical databases, equal to run 13's
   scan stage          runs 12 and 13: same DEF and object order, but 160 stored object numbers apart; two
                       builds of commit 949475b: two scan databases again, and two tree databases

The global router and the timer repeat exactly on one database, at one thread and at twelve, so the first global
route only passed on an order that came in with its input. The order came from the scan stage, which removed the tie
cells and repeaters that the scan inputs had freed in the order of their Tcl handles, that is, of their memory
addresses. The numbers that the removals freed were reused by the cells and nets of later stages, so the tree
stage's database, and with it the order in which the global router takes the nets, followed the addresses of one
session. The scan stage now removes them in order of net name, and two scan stages, one with address randomization
and another environment, gave byte-identical databases. Every stage also runs without address randomization, so that
an order that a tool itself takes from addresses repeats as far as it can; no such order was found in the tools.
