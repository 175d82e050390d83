==========================
Barrow-CP Design Review
==========================

The plan of Barrow-CP was reviewed before design work by readers who had only the requirements and the plan. They
worked concrete cases through it step by step, recomputed its budgets, and reported only faults that they could show
with a failing case. The plan was fixed for each fault before the specification (Barrow-CP Command-List Chaining
Engine) was written from it. A second reading of the revised plan found R9 to R14.

1. Findings
===========

Each finding is listed below with its severity, its fix and the test or check that covers it. A Serious finding
would have made the engine fail in use or miss sign-off, and a Minor one would only have mattered after a change of
the lane count.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A lane spent exactly eight one-cycle steps on each DISPATCH. Argument writes take a bank about one cycle in
       four and fills take a ring one cycle in sixteen, so a lane averaged 8.25 to 8.33 cycles, and four lanes
       gave 480 to 485 dispatches per 1,000 cycles instead of 500.
     - Serious
     - The lane overlaps the ring read, decode and argument request of the next packet with the patch and beats
       of the current one, so it can start a dispatch every six cycles.
     - ``test=workload``, with fills and argument writes running alongside (at least 500 dispatches per 1,000
       cycles)
   * - R2
     - With fence f at 1, a lane decoded WAIT f in the cycle in which the last write's decrement took the count
       to 0. The wait register was loaded only at the end of that cycle, so the wake compare never saw the
       decrement, and with no further write the queue hung.
     - Serious
     - Waiting is level sensitive. Each waiting queue tests the release bit of its fence each cycle, from a
       vector loaded with the counters' next values.
     - ``test=fence`` (WAIT decoded in the cycle of the last decrement), ``make model`` (pipeline model)
   * - R3
     - Wait state was held per lane. With queue 0 waiting on fence 5 and queue 1 streaming, the record request
       came 9 to 12 cycles after the write. A WAIT in queue 1 then overwrote fence 5 in the single register,
       and stalling both queues instead deadlocked a producer queued behind the partner's WAIT.
     - Serious
     - Wait state and wake compare are kept per queue. A waiting queue holds its next DISPATCH decoded, and once
       released its argument request goes ahead of the partner queue whether or not the output buffer has room.
     - ``test=fence`` (partner streaming, ``disp_ready`` low, bound of 5 cycles), ``make model`` (message
       model, no deadlock)
   * - R4
     - Queue 2 had slots 10 to 40 outstanding when a core reset, a BIST start, a re-enable or a CHAIN reused
       them. The old fills came back with the new tags, and old lines were parsed as commands of the new
       stream. A write from before the reset also reached a fence that the reset had zeroed, and a reset
       between two dispatch beats left a packet without ``disp_last``.
     - Serious
     - No slot is requested again while its fill is outstanding, and stale fills are taken and dropped. BIST
       waits for outstanding fills. L2 discards this engine's fills during a core reset, and the dispatcher
       drops a packet cut by one. The write from before the reset is handled under R10.
     - ``test=reset_core`` (reset with every fill outstanding, reset between beats), ``test=reset_reg``,
       ``test=reset_tap``, ``test=control`` (CHAIN with fills in flight, re-enable), ``test=bist`` (start with
       fills outstanding), ``make model`` (message model)
   * - R5
     - In mission use ``trst_n`` is held low with ``tck`` stopped, so the synchronous reset of MBIST_CTRL never
       acted. A register that powered up at 1 started BIST as soon as the core reset ended and overwrote the
       rings. Gated flops with their enable at 0 also saw no clock edge in reset, and ``reg_ack`` could leave
       reset with its power-up value.
     - Serious
     - The run flop joins the asynchronous TAP group and is cleared by ``trst_n``. Each domain's synchronized
       reset is ORed into every clock-gate enable of the domain.
     - ``make signoff`` (``gatesim`` from all ones), ``make fourstate`` (Icarus, ``tck`` stopped, ``trst_n``
       low)
   * - R6
     - The 18 ns TAP budget applied in every mode, but ``tck`` runs at 10 ns in shift and capture. Setup there
       was about -8 ns on ``tap_tms`` and -13 ns on ``tap_tdo``.
     - Serious
     - The TAP is held in Test-Logic-Reset in shift and capture, and the TAP budget applies only in ``func``,
       ``bist`` and ``tap``.
     - ``make flow_timing`` (every mode after placement, runs 3 and 5), ``make signoff`` (``sdc`` and
       ``slack`` in every mode)
   * - R7
     - Holding ``scan_en`` at 1 in shift stopped OpenSTA from propagating clocks through the ICGs whose test
       enable it drives. About 11,000 gated flops had untimed shift paths and no hold repair, and the
       ``scan_en`` net itself was never timed.
     - Serious
     - In shift only ``scan_mode`` is held, and ``scan_en`` is timed as an input. The SDC used for repair leaves
       both test pins free.
     - ``make flow_timing`` (no unconstrained endpoint in ``shift``, and hold at the fast corner after
       placement), ``make signoff`` (``constrained``, and ``slack`` with hold in ``shift`` at the fast corner).
       In run 8 ``constrained`` passes, and hold in ``shift`` misses by 88.3 ps at SS and 83.8 ps at FF on
       ``rst_core_n`` into its synchronizer, since the ECO pass that repairs it was stopped. Run 9 repairs hold
       under the ``shift`` and ``capture`` constraints at global route, and its sign-off passes ``constrained``
       and misses hold in ``shift`` and ``capture`` on one endpoint by 17.8 ps at FF, the same synchronizer
       behind a clock buffer of its own (Run Record, section 2.8.4, pending). In run 11 the synchronizers sit
       at their clocks' register centroids, and its sign-off passes ``constrained`` and ``slack`` with hold met in
       ``shift`` and ``capture`` at SS, TT and FF (+10.3 ps at FF; Run Record, section 2.10.4). Run 12 misses hold at FF by
       6.0 ps on one scan path in ``func``, ``shift`` and ``capture``, between two ring BIST registers, since its
       ECO route did not finish (Run Record, section 2.11.3). Run 13, the release run, slows that path's launch
       clock buffer in the ECO, and its sign-off passes ``constrained`` and ``slack`` with hold met in every mode
       at SS, TT and FF (+3.3 ps at FF; Run Record, section 2.12.5).
   * - R8
     - With queue q on lane q mod ``LANES`` and a lane count other than 4, one ring pair fed two lanes, the
       256-bit lane select could not stay in one channel, and the even and odd BIST passes named rings of one
       parity.
     - Minor
     - Lane l owns queues 2l and 2l+1, and BIST tests the even rings and then the odd rings. Any other lane
       count reopens the floorplan and the BIST plan for review before the outline is frozen.
     - ``test=bist`` (pass of each macro), ``test=bist_fault`` (exactly the macros that ``+ram_fault`` names
       fail)
   * - R9
     - A kernel's argument write was taken before the engine parsed the matching ARM. The count, clamped at
       zero, stayed at zero, the ARM then raised it, and the WAIT that followed never passed.
     - Serious
     - Fence counts are signed and a fence is released at zero or less (section 6 of the specification). An
       early write takes the count below zero, and the ARM brings it back.
     - ``test=fence`` (write before ARM), ``make model`` (message model)
   * - R10
     - Argument writes issued before a core reset were taken after it and released fences that the new stream
       had armed, before that stream's own writes had arrived.
     - Serious
     - An interface rule. The producer drains or discards every write issued before a core reset before
       ``rst_core_n`` is released, and ``argw_ready`` is low in reset.
     - ``test=reset_core`` (write held through the reset)
   * - R11
     - A write to Q_CTRL was acknowledged, and a core reset then cleared the enable. The request level was still
       high when the core left reset, so the write was performed again and restarted the queue.
     - Serious
     - After a core reset the register file performs nothing until it has seen the request level low, and
       answers a high level without the performed flag. The port reissues such an access only if it has not
       yet given ``reg_ack`` (section 9.3 of the specification).
     - ``test=reset_core`` (reset during an acknowledged write and during an unacknowledged one)
   * - R12
     - A woken queue's record had no free place while the partner's record held the lane's single record
       register. When both queues of a lane were released together, the second request could miss the
       5-cycle bound.
     - Serious
     - Each queue has its own record register, and two woken queues of one lane request in consecutive cycles.
     - ``test=fence`` (both queues released together, partner streaming with ``disp_ready`` low), ``make
       model`` (pipeline model)
   * - R13
     - The run bit passed through a gate with the inverse of Test-Logic-Reset on its way into the ``core_clk``
       synchronizer. During TAP state changes the gate output could glitch, and the synchronizer could capture
       the glitch as a start.
     - Serious
     - The synchronizer is driven straight from the run flop, which is cleared synchronously in
       Test-Logic-Reset and asynchronously by ``trst_n``.
     - Sign-off ``crossings`` (synchronizer structure), ``test=bist``
   * - R14
     - A core reset is required after BIST. With the run bit still at 1, the controller saw it high as it left
       reset and started a new run, which overwrote the rings.
     - Serious
     - The controller is armed only after it has seen the run bit low, after a core reset and after done.
     - ``test=bist`` (core reset with the run bit left at 1)

2. Budgets
==========

The recomputed budgets found no fault. They were the outline (251.4 by 167.6 um), the pin counts (466 north, 259
east and 127 south), the SRAM read path, the fence loop cycle, the chain length (774 or 775 flops) and the IR
derivation. The north row leaves only about 7 um for macro halos, and the specification states where the argument
bank pair goes if they do not fit.
