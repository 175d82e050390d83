2.5 First clock tree and global route
-------------------------------------

The first form of the clock-tree and global-route stages ran on the stitched database of run 4 at four threads. It
was a trial of the scripts, not a sign-off attempt. The summaries after each stage read as follows.

.. code-block:: text

   after clock tree and repair            after global route and repair
   setup WNS slow (ps)       -204.3       setup WNS slow (ps)       -192.9
   setup TNS slow (ps)    -235969.2       setup TNS slow (ps)    -203384.4
   hold WNS fast (ps)          11.8       hold WNS fast (ps)          1.1
   hold buffers      8797  6.36% of area  hold buffers     10846  7.66% of area
   LVT cells          2178   3.1%         LVT cells         2375   3.2%

Global routing on M2 to M7 ended with no overflow, the busiest layer (M2) at 40.7% of its resources, and 994 mm of
wire. The tree's own report showed the cause of most of the setup loss.

.. code-block:: text

   Clock core_clk  rise -> rise
     260.7         network latency u_dispatch.g_buffer[0].beat0_q[195]_reg/CLK
             627.5 network latency g_lane[0].u_lane.u_queue1.queue_enable_reg/CLK
     260.7   627.5 latency
             366.8 skew

The tree builder balanced the gated branches against the free ones only coarsely, and 367 ps of skew is almost a
third of the period. The worst path after global route is not a real one. It runs from ``scan_en`` to the
``tck``-domain TAP registers under the flow's own constraints, where ``scan_en`` is left free for hold repair, gets a
port delay from the ``core_clk`` mean arrival, and meets the 1.176 ns crossing bound. In the sign-off modes
``scan_en`` is held at 0 in the functional modes and timed at 10 ns in ``shift``. Hold buffers reached 7.7% of cell
area against the 8% limit, much of them on the direct scan links, which the skew lengthens.

Two fixes follow from this run and are not yet made. The tree must balance the gated regions (the root gates are
placed high in the tree, so their outputs should become the balanced sinks of a short trunk), and the flow's
constraints must time ``scan_en`` at the shift period instead of the functional one. Detailed routing of this
database was started and had not finished when this record was written.
