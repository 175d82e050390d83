2.2 Placement
-------------

The first timing-driven placement reached -256.1 ps of setup slack at the slow corner. The summary read as follows.

.. code-block:: text

   cells (no taps)                   69863
   setup WNS slow (ps)              -256.1
   setup TNS slow (ps)          -1510625.1
   hold WNS fast (ps)                 16.7

The failing endpoints were mostly the 64 fence counters and the lanes' counters and pointers. Yosys's default adder
mapping and the stock ABC script had left 16-stage ripple chains on the counters, and synthesis buffers fixed
before placement were kept in place of a buffer tree. Three changes followed, each with a cause in the paths. Adders
are mapped to a Han-Carlson carry network, ABC runs a depth-balancing script of the project's own
(``flow/abc_delay.script``), and synthesis buffers are removed before placement, with repair capping fan-out at 24.

The run after these changes gave the figures below.

.. code-block:: text

   cells without taps                72603
   tie cells                         11784
   LVT cells                           623
   SLVT cells                            0
   utilization (%)                    55.8
   setup WNS slow (ps)               -33.5  (target -59)
   setup TNS slow (ps)            -10791.4

The comparison is given in the table.

==================  ============  ============
Figure              Run 2         Run 3
==================  ============  ============
Setup WNS (ps)      -256.1        -33.5
Setup TNS (ps)      -1,510,625    -10,791
Cells               69,863        72,603
LVT cells           745           623
==================  ============  ============

The worst remaining path runs from ``u_fence.add_count_q`` through the shared 16-bit add into every fence counter,
with the sum fanned out to 64 counters through buffers. Next come the lanes' argument address registers, the loop
position of a lane queue, and ``disp_valid_reg`` into the dispatch data registers. Placed timing is within the 59 ps
that the plan allows before routing.

The 11,784 tie cells hold the scan inputs low until the chains are stitched, and the scan stage removes them. They
take about 6% of standard-cell area during placement. Leaving the scan inputs unconnected in synthesis would remove
them, and that change is open.
