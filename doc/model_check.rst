14. Protocol Model Checks
=========================

The fill and fence protocols of sections 6 and 7 are checked by two Murphi models at the smallest size at which
requests collide. ``make model`` translates each model with rumur, compiles the verifier with ``cc -O2 -mcx16`` and
runs it on four threads. The target fails when a verifier reports an error, leaves a cover point unreached or runs
longer than five minutes. It runs outside CI. The models are ``model/messages.m`` and ``model/fence_pipe.m``.

14.1 Message Model
------------------

The message model holds queue 0 with its ring, fetch and fills, and its lane partner, queue 1, as a stream of
packets. Every event is one atomic step, fills return in any order, and the model chooses each packet when it is
parsed. Queue 0 arms and waits on fence 0, whose producer is a kernel launched by a DISPATCH of queue 1. Queue 1 arms
and waits on fence 1, whose producer the host launches. The sizes are compared with the design below.

==============  ===================================  ==================================
Item            Model                                Design
==============  ===================================  ==================================
Ring            3 slots                              64 slots
Queues          1 with a ring, 1 partner without     8, two per lane
Fences          2, counts -1 to 1                    64, 16-bit
Records         1 bit, one per fence                 512 of 128 bits
LOOP            body of 2 lines, 2 passes            1 to 32 lines, count to 65535
ARM count       1                                    0 to 65535
Core resets     at most one per run                  any
==============  ===================================  ==================================

The checks are listed below. A message that a state does not expect stops the run with an error.

===============  ==========  ====================================================================================
Check            Kind        Condition
===============  ==========  ====================================================================================
Ownership        invariant   A fill is outstanding exactly for the pending and stale slots. From the free
                             pointer the ring holds the loop's held lines, then pending or filled lines of the
                             current stream in address order, then free or stale slots.
Tag reuse        assertion   No request is sent for a slot whose fill is outstanding.
Unexpected fill  error       No fill arrives for a free or filled slot.
Line data        assertion   A parsed line is the next line of the current stream.
Argument data    assertion   A DISPATCH after a passed WAIT finds the producer's write applied and reads it.
Fence count      invariant   Each count equals its ARMs less its applied writes.
BIST             assertion   BIST takes the rings with no fill outstanding.
Wake             liveness    From every state each queue can reach a state in which it is not waiting.
Deadlock         rumur       Every state has a successor other than itself.
===============  ==========  ====================================================================================

Cover points fail the run unless these cases are reached: a CHAIN, an enable and a core reset with fills in flight,
a stale fill dropped, a write applied before its ARM, a loop body replayed while a fetch is outstanding, a CHAIN
inside a loop body with fills in flight, a producer launched while its consumer waits, BIST start waiting for a
stale fill, BIST after a drain, and both queues waiting.

The model leaves out the fill write pipeline, back-pressure on the fill and write ports, fetch arbitration among
queues, COND, nested loops and count saturation. Queue 1 is never disabled, and queue 0 is not disabled between an
ARM and the DISPATCH after its WAIT (section 14.4). One core reset is allowed per run, because a reset ends every
wait and would otherwise satisfy the wake check by itself. The states after that reset include every state
reachable from reset.

14.2 Pipeline Model
-------------------

The pipeline model runs one lane with its two queues, one rule firing per ``core_clk`` cycle. Each cycle takes three
inputs: an argument write at the port (bank and fence), the packet that the lane decodes (a DISPATCH on either bank,
a WAIT or ARM on either fence, or none when no line is ready), and the record register that the output side empties.
The state holds the fence counts, the release vector, the write stage, and for each queue its wait state, held
packet, woken flag and record register. The write reaches its bank in the cycle after it is accepted and has
priority over a read of that bank. The release vector is loaded with the next count, and a waiting queue tests its
fence every cycle. The lane decodes one packet per cycle, alternating between the queues that can take one, and
issues at most one argument request per cycle, which is granted in the cycle in which its bank is read. The
decisions of section 14.4 are included. The checks are listed below.

===============  ==========  ====================================================================================
Check            Kind        Condition
===============  ==========  ====================================================================================
Read bound       invariant   A queue that waits on a fence when its last write reaches the bank (cycle 1), or
                             that decodes that WAIT in cycle 1, has its read granted by cycle 5. Cycle 0 is the
                             cycle in which the write is accepted.
Argument data    assertion   No read is granted while an accepted write to its bank has not been applied.
Record register  assertion   No read is granted to a queue whose record register is full.
Starvation       invariant   A queue that can request is never passed over in two consecutive cycles.
Drain            liveness    From every state the lane can reach a state with no queue waiting, no held packet
                             and every record register empty.
Deadlock         rumur       Every state has a successor other than itself.
===============  ==========  ====================================================================================

The bound covers only the conditions of the requirement. A queue's bound is dropped when its own request is refused
by a write to its bank, when a later write is accepted for the bank of its record, when no line is ready for its
next packet, when its record register still holds its earlier record, or when its next packet is not a DISPATCH.

Cover points fail the run unless these cases are reached: a WAIT decoded in the cycle of the last decrement, both
queues woken in one cycle, the partner streaming while the other queue waits, a woken queue ahead of a ready
partner, a woken read held off by a write, a woken read granted in cycle 5, an ARM held behind a WAIT, and an ARM
and a decrement on one fence in one cycle.

Lanes 1 to 3 are left out. With a second lane reduced to its bank requests, the search alone took 325 s for 1.3
million states and the liveness check did not finish in 15 minutes, and the requirement excludes contention from
other lanes from the bound anyway. The
round robin between lanes on a bank and the ARM arbiter of section 13.3 are therefore left to the testbench. Ring
read and line capture are folded into the decode slot, and the record register counts as full from the grant rather
than from the response two cycles later. Patch and the output buffer are reduced to the input that empties a record
register. A COND makes the same request as a DISPATCH and is not modelled. Counts run from -1 to 2, and an ARM adds 1.

14.3 Runs
---------

The table gives the last run of ``make model`` on four threads.

===============  ==========  =============  ========  ===============
Model            States      Rules fired    Time (s)  Result
===============  ==========  =============  ========  ===============
Message          2,917,368   16,749,076     63        No error found
Pipeline         325,916     9,232,696      165       No error found
===============  ==========  =============  ========  ===============

The pipeline model spends about 31 s on its search and the rest on the liveness check. The bound was also run at 3
and 4 cycles to find the worst case, and both fail (case ``wait_last_decrement`` below).

14.4 Findings and Decisions
---------------------------

Each case below is to become a testbench case. A case marked Found is a counterexample against the rules as
written. Decided marks a rule that the models needed. Rule needed marks a counterexample that appeared when the
model was run once with that rule taken out. The models as committed keep every rule.

.. list-table::
   :header-rows: 1
   :widths: 30 52 18

   * - Case
     - Result
     - Bench case
   * - A kernel's write arrives before the ARM that counts it
     - Rule needed. With the count clamped at zero, the write is lost and the WAIT after the ARM never passes. The
       signed count of section 6 passes.
     - ``write_before_arm``
   * - Queue 0 waits on a fence whose producer is the next DISPATCH of queue 1
     - Rule needed. A lane that stalls both queues while one waits never launches the producer and deadlocks. Wait
       state per queue passes.
     - ``producer_in_partner``
   * - A CHAIN or a re-enable with fills in flight
     - Rule needed. Freeing the pending slots instead of marking them stale leaves a free slot whose fill is still
       outstanding, so the old fill lands in a slot that can be given a new request.
     - ``chain_in_flight``, ``reenable_in_flight``
   * - Fetch reaches a slot that is still stale
     - Rule needed. An allocation that checks only the free pointer reuses the tag while the old fill is
       outstanding.
     - ``stale_slot_alloc``
   * - Core reset with fills outstanding
     - Rule needed. Unless the L2 discards them during the reset, an old fill lands in a free slot after it.
     - ``reset_fills_in_flight``
   * - BIST start with fills outstanding
     - Rule needed. BIST that does not wait takes a ring with a fill in flight. The drain waits for stale slots as
       well as pending ones.
     - ``bist_stale_drain``
   * - CHAIN inside a loop body
     - Rule needed. Taken as a plain redirect, it discards only the slots from the CHAIN to the alloc pointer,
       while the loop still holds the free pointer at the body's first line in the old stream, so ring ownership
       breaks. Error code 4 (section 4.5) avoids this.
     - ``chain_in_loop``
   * - Queue disable between an ARM and its WAIT
     - Decided. A disable leaves the fences unchanged, so the fence stays raised by the ARM until the producer's
       writes arrive, and software reuses that fence only after them. The model does not cut a stream there.
     - ``disable_after_arm``
   * - A waiting queue in the lane's alternation
     - Decided. A waiting queue takes its next packet once and holds it decoded, and only then is skipped. This
       reconciles the two statements of section 7.3.
     - ``wait_holds_next``
   * - A woken queue whose own record register still holds its previous record while the output buffer is full
     - Found. A request made whether or not the output buffer has room overwrites that record. Decided: every
       request, a woken one included, waits for the queue's own record register, and the bound of section 6.1
       applies once the queue's earlier descriptor has left it.
     - ``own_record_busy``
   * - A woken queue behind its partner's request, which writes to the partner's bank keep refusing
     - Found. Held unchanged under the rule of section 13, the partner's request delays the woken read past
       cycle 5, and without limit while writes to that bank continue. Decided: the lane chooses its argument
       request again every cycle, woken queue first, and this request is exempt from the hold rule.
     - ``partner_bank_busy``
   * - Both queues woken, one refused by writes to its bank
     - Found. Holding the refused request of one woken queue delays the other woken queue past cycle 5, and
       keeping the refused queue's priority starves a partner that is not woken. Decided: the lane's turn moves on
       after every request, granted or refused, and a refused woken queue loses its priority.
     - ``woken_refused``
   * - WAIT decoded in the cycle of the last decrement, partner active
     - Found. The next packet is decoded in cycle 2 or 3, and the read is granted as late as cycle 5, so the record
       reaches its register in cycle 7. The table of section 6.1 (grant in cycle 2 or 3, record in 4 or 5) holds
       only when the queue holds its decoded DISPATCH by cycle 2. The requirement's bound of 5 holds and is
       reached.
     - ``wait_last_decrement``
   * - Both queues of a lane waiting on fences released in the same cycle
     - Covered. Both reads are granted within the bound.
     - ``both_released``
   * - Partner streaming while the other queue waits
     - Covered. The woken queue's request goes ahead of the partner's.
     - ``partner_streams``
   * - ARM held behind a WAIT, and an ARM with a decrement on one fence in one cycle
     - Covered. A held ARM applies when its queue wakes, and an ARM and a decrement in one cycle both apply.
     - ``arm_behind_wait``, ``arm_with_decrement``
