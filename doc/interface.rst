======================================
Barrow-CP Interface Specification
======================================

Barrow-CP exchanges command lines with L2, takes argument writes from the kernels, sends dispatch descriptors to the
workgroup dispatcher, and is programmed through a register port. A 1149.1 TAP starts its memory BIST, and 16 scan
chains serve production test. This specification defines what is seen at each of these ports, and what each side
may and may not do, fully enough to verify the engine from its pins.

The specification of the engine (Barrow-CP Command-List Chaining Engine) is cited by section. Its section 3 gives
the port sides and budgets, section 4 the command packets, section 5 the dispatch descriptor and section 9.2 the
register map, and they are not repeated here.

.. contents::
   :depth: 1
   :local:

1. Transfer rules
=================

1.1 Valid and ready
-------------------

The L2 request, L2 fill, argument write and dispatch interfaces share one valid and ready rule on ``core_clk``. A
transfer takes place at a rising edge of ``core_clk`` at which both valid and ready are high. The obligations of the
two sides are listed below.

========  ====================================================================================================
Side      Rule
========  ====================================================================================================
Sender    Raises valid without waiting for ready. Once valid is high, keeps valid and every payload signal
          unchanged until the transfer.
Receiver  May hold ready low for any number of cycles, may wait for valid before raising ready, and may lower
          ready again without a transfer.
========  ====================================================================================================

Every output of the engine on these interfaces comes from a register, so none depends combinationally on an input.
The engine's own readies (``fill_ready`` and ``argw_ready``) do not depend on valid at all.

1.2 Transfers and the core reset
--------------------------------

A core reset is the only event that ends a valid without a transfer. ``fetch_valid`` and ``disp_valid`` fall when
the core domain enters reset, whatever their ready, and the neighbours may withdraw ``fill_valid`` and
``argw_valid`` while ``rst_core_n`` is low. A transfer at one of the two ``core_clk`` edges that follow the fall of
``rst_core_n`` is still accepted, but whether it takes effect is not defined.

2. L2 request
=============

The engine requests 32-byte command lines from L2 on the signals below.

=====================  =====  =====  ==========================================================================
Signal                 Dir    Width  Meaning
=====================  =====  =====  ==========================================================================
``fetch_valid``        out    1      A request is presented
``fetch_ready``        in     1      L2 takes the request
``fetch_addr[47:5]``   out    43     Line address, byte address bits 47 to 5
``fetch_tag[8:0]``     out    9      ``{queue[2:0], slot[5:0]}``, returned with the fill
=====================  =====  =====  ==========================================================================

Each running queue fetches consecutive lines from the address in its Q_BASE registers or from a CHAIN target. The
engine chooses among queues round robin and keeps at most 64 lines of a queue between the oldest line that its lane
still needs and the newest request. A tag is outstanding at most once, because a slot is not requested again until
its fill has returned. Fetch for a queue stops when it parses END, stops in error or is disabled, and all fetch
stops when a BIST run starts. A request that is already presented stays presented until L2 takes it, whatever
happens to its queue, and its fill may then be stale (section 3).

L2 may hold ``fetch_ready`` low for any time. For each request that it takes, L2 must return exactly one fill with
the same tag, holding the line at the request's address, after any latency and in any order. While ``rst_core_n`` is
low, L2 must discard every request of this engine that it took before or during the reset, so that no fill for such
a request is presented after ``rst_core_n`` rises.

3. L2 fill
==========

L2 returns lines to the staging rings on the signals below.

=====================  =====  =====  ==========================================================================
Signal                 Dir    Width  Meaning
=====================  =====  =====  ==========================================================================
``fill_valid``         in     1      A fill is presented
``fill_ready``         out    1      The engine takes the fill
``fill_tag[8:0]``      in     9      Tag of the request that the fill answers
``fill_data[255:0]``   in     256    The line, with bit 0 at bit 0 of its lowest byte
=====================  =====  =====  ==========================================================================

``fill_ready`` is high except while the core domain is in reset and from the start of a BIST run until the next core
reset, so the fill port applies no back-pressure in mission mode. A fill taken in cycle 0 is written to its ring
slot in cycle 2.

A fill for a slot that a CHAIN, a disable or a re-enable has made stale is taken and dropped. A fill whose tag names
no outstanding request is taken and dropped, and it sets the sticky fill-tag error flag (ENGINE_STATUS bit 10).
ENGINE_STATUS bit 9 is high while any slot of any queue waits for a fill, stale slots included, and slots whose
request L2 has not yet taken.

4. Argument write
=================

Kernels write argument records and predicates on the signals below. Each write names a fence, whose count it
decrements.

=====================  =====  =====  ==========================================================================
Signal                 Dir    Width  Meaning
=====================  =====  =====  ==========================================================================
``argw_valid``         in     1      A write is presented
``argw_ready``         out    1      The engine takes the write
``argw_addr[8:0]``     in     9      Record index, bit 0 selecting the bank
``argw_fence[5:0]``    in     6      Fence whose count the write decrements
``argw_data[127:0]``   in     128    Record
=====================  =====  =====  ==========================================================================

``argw_ready`` is high except while the core domain is in reset and from the start of a BIST run until the next core
reset, so the write port applies no back-pressure in mission mode, whatever the dispatch port does. A write taken in
cycle 0 reaches its bank in cycle 1, and its fence count is decremented in the same cycle.

A queue waiting on the fence reads its record at most 5 cycles after the fence's last write is taken, and it reads
the new data. The cycle-by-cycle sequence is given in section 6.1 of the engine specification. The bound holds
whatever ``disp_ready`` and the partner queue do, provided no other lane and no later write takes the same bank
in those cycles.

A core reset zeroes the fence counts, and a write issued before it must not reach a fence armed after it. Before
``rst_core_n`` is released, the producer must therefore drain or discard every write that it issued before the
reset. A write held at the port through the reset is not taken while the reset lasts, because ``argw_ready`` is
low, and the producer must withdraw it.

5. Dispatch
===========

The engine sends 64-byte descriptors to the workgroup dispatcher on the signals below.

=====================  =====  =====  ==========================================================================
Signal                 Dir    Width  Meaning
=====================  =====  =====  ==========================================================================
``disp_valid``         out    1      A beat is presented
``disp_ready``         in     1      The dispatcher takes the beat
``disp_last``          out    1      High on beat 1 of a descriptor, low on beat 0
``disp_data[255:0]``   out    256    Beat 0 or beat 1 of the descriptor
=====================  =====  =====  ==========================================================================

A descriptor is two consecutive transfers, beat 0 and then beat 1, and no beat of another descriptor comes between
them. ``disp_valid``, ``disp_last`` and ``disp_data`` stay unchanged while ``disp_ready`` is low, which the
dispatcher may do at any time, between the two beats included. The sustained rate with ``disp_ready`` held high is
given in section 1.2 of the engine specification.

Beat 0 bits 2 to 0 carry the queue number and beat 1 bits 143 to 128 the sequence number, which counts from 0 at the
queue's enable. Descriptors of one queue leave in parse order, so their sequence numbers are consecutive.
Descriptors of different queues are interleaved as the round-robin arbiter chooses, and that order is free.
DISPATCH_COUNT counts descriptors whose beat 1 has been transferred.

A core reset between the two beats cuts the descriptor, and beat 1 is not sent. The dispatcher must drop a beat 0
that is not followed by its beat 1 before the engine enters reset. The first beat after a core reset is always a
beat 0.

6. Register port
================

The register port runs on ``reg_clk`` with the signals below. Addresses are byte addresses of 32-bit registers.

=====================  =====  =====  ==========================================================================
Signal                 Dir    Width  Meaning
=====================  =====  =====  ==========================================================================
``reg_req``            in     1      Access requested
``reg_we``             in     1      1 for a write, 0 for a read
``reg_addr[15:0]``     in     16     Byte address, bits 1 to 0 ignored
``reg_wdata[31:0]``    in     32     Write data
``reg_ack``            out    1      Access performed
``reg_rdata[31:0]``    out    32     Read data, valid while ``reg_ack`` is high after a read
=====================  =====  =====  ==========================================================================

An access is a four-phase handshake, and each phase waits for the one before it, as listed below.

=======  ======  ===========================================================================================
Phase    Side    Action
=======  ======  ===========================================================================================
1        Host    Raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable, once ``reg_ack``
                 is low
2        Engine  Performs the access on ``core_clk`` and raises ``reg_ack``, with ``reg_rdata`` valid for a read
3        Host    Lowers ``reg_req``
4        Engine  Lowers ``reg_ack``
=======  ======  ===========================================================================================

The host must keep ``reg_req`` high and ``reg_we``, ``reg_addr`` and ``reg_wdata`` unchanged from raising
``reg_req`` until it sees ``reg_ack``. A write has taken effect when ``reg_ack`` rises, so a later read returns it.
Every access is acknowledged, and only one is in progress at a time, so two register accesses cannot meet.

After ``rst_reg_n``, a request is taken only once ``reg_req`` has been sampled low on a ``reg_clk`` edge after
``rst_reg_n`` rose. A host that holds ``reg_req`` high through the reset must lower it before a new request is
taken. A host that holds it low can raise it in the first cycle after the domain leaves reset.

7. TAP
======

The TAP follows IEEE 1149.1 with the signals below. Its instructions and data registers are given in section 10.1
of the engine specification.

=====================  =====  =====  ==========================================================================
Signal                 Dir    Width  Meaning
=====================  =====  =====  ==========================================================================
``tck``                in     1      Test clock
``trst_n``             in     1      Asynchronous test reset, active low
``tap_tms``            in     1      Test mode select, sampled on the rising edge of ``tck``
``tap_tdi``            in     1      Test data in, sampled on the rising edge of ``tck``
``tap_tdo``            out    1      Test data out, changing on the falling edge of ``tck``
``tap_tdo_en``         out    1      High in Shift-IR and Shift-DR, changing on the falling edge of ``tck``
=====================  =====  =====  ==========================================================================

``tap_tdo`` is defined only while ``tap_tdo_en`` is high, and data shift least significant bit first. In mission use
``trst_n`` may be held low with ``tck`` stopped, and BIST then cannot start.

A BIST run is driven in the steps below.

=======  ==================================================================================================
Step     Action
=======  ==================================================================================================
1        Load MBIST_CTRL and shift in 0, so that the controller has seen the run bit low
2        Shift in 1 and pass Update-DR, which sets the run bit and starts the run
3        Load MBIST_STATUS and read it until done (bit 0) is 1
4        Read the fail bits 10 to 1, one per macro, which are stable once done is 1
5        Clear the run bit, then apply a core reset before mission use
=======  ==================================================================================================

Step 1 can be left out when the run bit is known to be low since the last core reset.

8. Scan
=======

Scan test uses the signals below. Every flop except the TAP group of section 2.2 of the engine specification is on
one of the 16 chains.

=====================  =====  =====  ==========================================================================
Signal                 Dir    Width  Meaning
=====================  =====  =====  ==========================================================================
``scan_en``            in     1      1 to shift, 0 to capture
``scan_mode``          in     1      1 throughout scan test
``scan_in[15:0]``      in     16     Chain inputs
``scan_out[15:0]``     out    16     Chain outputs
=====================  =====  =====  ==========================================================================

In mission mode and BIST, ``scan_en`` and ``scan_mode`` must be held at 0. In shift and capture, ``scan_mode`` is 1,
``trst_n`` is 0 and the three clocks come from one 10 ns tester source. Each clock edge in shift moves each chain by
one bit. The chain lengths differ by at most one flop, and the chain order is delivered with the scan-inserted
netlist. A lockup latch is placed wherever a chain passes from one clock to another, and it adds no shift cycle.
``scan_out`` is tied low in the RTL, so chains exist only in the netlist.

9. Clocks and resets
====================

The clock and reset pins of the functional domains are listed below. The TAP pair is in section 7.

=====================  =====  =====  ==========================================================================
Signal                 Dir    Width  Meaning
=====================  =====  =====  ==========================================================================
``core_clk``           in     1      Clock of every unit but the register handshake and the TAP
``reg_clk``            in     1      Clock of the register handshake
``rst_core_n``         in     1      Reset of the ``core_clk`` domain, active low
``rst_reg_n``          in     1      Reset of the ``reg_clk`` domain, active low
=====================  =====  =====  ==========================================================================

The periods are given in section 2.1 of the engine specification, and the three clocks are asynchronous to one
another in the functional modes. Each reset pin may fall and rise at any time relative to its clock. It must be held
low for at least 4 cycles of its own clock, and that clock must run meanwhile, because the reset is applied
synchronously. A domain is in reset from the second rising edge of its clock after its reset pin falls until the
second rising edge after it rises. ``trst_n`` acts asynchronously and needs no clock.

Each reset acts on its own domain alone. What each reset shows at the ports, and the first access after it ends, are
given in section 10.

10. Requests that meet
======================

The table lists every case in which two requests meet on one address or resource, or in which a request meets a
reset or a mode change, with its outcome. Where the order is free, either outcome is correct.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Fill write and lane read on one ring
     - The fill takes the ring, and the lane read is retried in the next cycle.
   * - Argument write and lane read on one bank
     - The write takes the bank in its cycle 1, and the lane read is retried in the next cycle.
   * - Lane reads of two or more lanes on one bank
     - The bank serves one read per cycle, granted round robin among the requesting lanes, and the others are
       retried.
   * - Argument write and lane read of one record
     - A read granted before cycle 1 of the write returns the old record, and one granted later returns the new
       record. No read returns a mix of the two.
   * - Two writes to one record
     - They are applied in the order taken, so the later data remain. Each decrements its own fence.
   * - ARM and decrement on one fence in one cycle
     - Both apply, and the count changes by the ARM count less one.
   * - ARMs of two lanes in one cycle
     - The scoreboard applies one ARM per cycle, chosen round robin, and the other waits. The order is free.
   * - Decrement of a zero count
     - The count goes to -1 and the fence stays released. A later ARM adds to the negative count and can bring
       it back above zero.
   * - Write that arrives before its ARM
     - The write is counted first, taking the count below zero. When all n writes expected by an ARM of n come
       before it, the ARM brings the count back to zero and the WAIT that follows passes.
   * - Count at its limit
     - A count that would pass 32767 or -32768 saturates there and sets the fence's sticky overflow flag in
       FENCE_OVF_LO or FENCE_OVF_HI. The count is no longer exact, and the flag stays set until software writes
       1 to it.
   * - Clear of a sticky flag and a new event in one cycle
     - The flag stays set. This applies to the fence overflow flags and the fill-tag error flag.
   * - Last decrement and WAIT decode on one fence in one cycle
     - Waiting is level sensitive, so the queue sees the release one cycle later and wakes.
   * - ARM and later WAIT of one queue on one fence
     - The ARM is applied before the WAIT tests the fence.
   * - WAITs of two queues on one fence
     - Both queues are released in the same cycle. Two queues of one lane request their records in consecutive
       cycles, in either order, and both are read within the 5-cycle bound. Queues of different lanes request
       in their own lanes, and a read can be delayed only by bank contention.
   * - ARM of one queue and WAIT of another on one fence
     - They take effect in parse order, and in either order when parsed in the same cycle. A WAIT tested before
       the ARM is applied passes if the count is then zero or less.
   * - Write to Q_BASE of a queue that is mid-packet
     - The running queue is not affected. The new base is taken at the next rising edge of the enable.
   * - Write of 1 to Q_CTRL.enable of an enabled queue
     - No effect, because only a rising edge starts a queue. An ENDED or ERROR queue stays stopped.
   * - Clearing Q_CTRL.enable of a queue that is mid-packet
     - The queue stops at the next packet boundary and shows IDLE. At most one more descriptor is sent, from a
       DISPATCH whose argument request was already granted. A waiting queue leaves its wait. Outstanding fills
       of the queue become stale and are dropped when they return.
   * - Re-enable with fills outstanding
     - The queue restarts from Q_BASE with sequence number 0. A slot whose stale fill is still outstanding is
       requested again only after that fill returns, so the new fetch may wait on it.
   * - Re-enable before the last descriptor of the old stream has left the lane
     - The old descriptor is sent first, with its old sequence number, and the new stream follows from sequence
       number 0.
   * - CHAIN with fills in flight
     - Lines after the CHAIN, fetched or in flight, are discarded. Fills still in flight are taken and dropped,
       and their slots are requested for the new target only after they return.
   * - Fill whose tag names no outstanding request
     - The fill is taken and dropped, and the sticky fill-tag error flag is set.
   * - Descriptors of several lanes ready together
     - The arbiter sends them round robin, and the order between queues of different lanes is free.
   * - Register read of a count or status that is changing
     - The value is sampled in one ``core_clk`` cycle, before or after the change. The order is free.
   * - Core reset alone, in mid-traffic
     - From the second ``core_clk`` edge after ``rst_core_n`` falls to the second edge after it rises,
       ``fill_ready``, ``argw_ready``, ``fetch_valid`` and ``disp_valid`` are low, and the domain returns to
       the reset state of section 2.2 of the engine specification. The register and TAP domains are not reset.
   * - First access after a core reset
     - ``fill_ready`` and ``argw_ready`` are high from the first cycle after the domain leaves reset, and a
       transfer is possible in that cycle. A write then takes its fence from 0 to -1. A fill then names no
       outstanding request, so it is dropped and sets the fill-tag error flag.
   * - Core reset between two dispatch beats
     - Beat 1 is not sent, so the descriptor has no ``disp_last``, and the dispatcher drops it. The first beat
       after the reset is a beat 0.
   * - Argument write held at the port through a core reset
     - It is not taken while the reset lasts, and the producer must have withdrawn it before ``rst_core_n``
       rises.
   * - Core reset during a register access, before ``reg_ack``
     - The access is performed once after the core leaves reset and is then acknowledged. A read returns the
       value after the reset.
   * - Core reset during a register access, after ``reg_ack``
     - The access is not repeated, and the handshake ends as usual.
   * - Register access while the core is in reset
     - ``reg_ack`` waits. The access is performed and acknowledged once the core leaves reset.
   * - Register reset alone, in mid-access
     - ``reg_ack`` is low while the domain is in reset, and the access may or may not have been performed. The
       core and TAP domains are not reset.
   * - First access after a register reset
     - A request is taken once ``reg_req`` has been sampled low after ``rst_reg_n`` rose. A host that held it
       low through the reset can raise it in the first cycle after the reset ends.
   * - TAP reset alone
     - The TAP enters Test-Logic-Reset, the instruction becomes IDCODE and the run bit is cleared. A BIST run in
       progress stops with done low. The core and register domains are not reset.
   * - First access after a TAP reset
     - The TAP leaves Test-Logic-Reset at the first rising edge of ``tck`` with ``tap_tms`` low. A Shift-DR
       reached without an instruction load shifts out the IDCODE.
   * - BIST start with traffic present
     - Fetch stops, but a presented request stays until L2 takes it. Outstanding fills are taken and written,
       then ``fill_ready`` and ``argw_ready`` fall and stay low until the next core reset. Descriptors already
       in the dispatch buffers may still be sent, and the queues stop. The register port stays in service.
   * - Run bit cleared during a run
     - The test stops with done low, and the engine stays stopped until a core reset.
   * - Core reset during a run
     - The run stops, and MBIST_STATUS reads 0 until a new run. A run bit left at 1 does not restart it.
   * - Core reset with the run bit left at 1
     - BIST does not restart, because the controller is armed only once it has seen the run bit low. Mission
       operation resumes.
