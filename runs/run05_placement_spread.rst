2.4 Placement spread after a small RTL change
---------------------------------------------

Run 5 changed two AND gates in the RTL (the argument banks' chip enables under ``scan_mode``). Synthesis gave 58,409
cells against 58,309, and the placement, with the same settings, moved the worst path and lost 17 ps in the
functional modes.

.. code-block:: text

   func     setup WNS    -50.6 ps  TNS    -2873.3 ps  hold WNS      8.4 ps  TNS        0.0 ps
   flow     setup WNS    -65.7 ps  TNS   -18272.5 ps  hold WNS      8.4 ps  TNS        0.0 ps
   Startpoint: u_regs.addr_q[3]_reg
   Endpoint: u_regs.rdata_q[15]_reg
                                -50.6   slack (VIOLATED)

The functional modes stay within the 59 ps that the plan allows before routing. The flow's own constraints, with
``scan_en`` free and timed at the functional period, miss it by 6.7 ps, on the ``scan_en`` fan-out, which the
sign-off modes time at 10 ns in ``shift`` and hold at 0 elsewhere. The new worst path is the register read
multiplexer of ``cp_regs``, which selects among 64 fence counts and the queue registers in one cycle. Register reads
are not latency-critical, so a second read stage in ``cp_regs`` is the fix, and it is open. The run shows that
placement alone moves the worst slack by about 20 ps between nearly equal netlists, so placed figures within that
spread of the target are not yet a margin.

The scan stage gave 16 chains of 734 or 735 flops with two lockup latches, ``check_chains`` passed, and the shift
simulation passed on the netlist written from the stitched database.

.. code-block:: text

   CHECK_CHAINS PASS
   SHIFT PASS: 16 chains, 799 cycles at 10.0 ns
