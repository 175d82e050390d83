2.1 First synthesis and the lane count
--------------------------------------

The first synthesis of the whole RTL at 1176 ps gave 53,939 cells (48,758 without buffers), 11,764 scan flops, 11
asynchronous TAP flops, 133 clock gates and the ten macros. The plan's 50,000 instances include the clock tree, hold
and repair cells, which add about 10% on designs of this kind, so the count was near the target with four lanes.

``LANES`` stays at 4. Throughput is ``LANES``/8 dispatches per cycle capped at 1/2, so three lanes would give 375
dispatches per 1,000 cycles against the required 500, and five or six lanes would add about 5,000 cells each
without raising the rate. The floorplan pairs and the BIST pairing therefore stay as planned.

Timing with ideal clocks after the floorplan was far from the target. The worst lines of the report were these.

.. code-block:: text

   func     setup WNS   -568.5 ps  TNS  -347649.2 ps  hold WNS      5.7 ps
   Startpoint: disp_ready (input port clocked by core_clk) | Endpoint: u_dispatch.count_q[30]_reg | -568.5
   Startpoint: u_fetch.g_queue[1].line_q[7]_reg | Endpoint: u_fetch.g_queue[1].line_q[47]_reg | -433.6

Two causes were found by reading the paths. The dispatch counter incremented on ``disp_ready``, which arrives 470 ps
into the cycle, through a 32-bit carry chain. The fetch line address, a 43-bit increment, had been mapped by ABC as
a single ripple chain of about 1.5 ns. The RTL was changed so that ``disp_ready`` only enables clock gates, and the
line address increment was split into 16 and 27 bits with a registered carry. These fixes belong to the RTL, not the
flow, because the paths were structurally too deep.
