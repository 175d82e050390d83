==========================================
Barrow-CP Command-List Chaining Engine
==========================================

Barrow-CP is the command-list chaining engine of one compute front end. It prefetches command buffers from L2 into
eight staging rings, holds the indirect dispatch arguments and predicates that kernels write, waits on fences that
count those writes, and sends patched 64-byte dispatch descriptors to the workgroup dispatcher. The GPU carries four
engines, one per compute front end. The block is one flat level, ``barrow_cp``, built in ASAP7 and signed off at
850 MHz at the slow corner (SS, 0.63 V, 100 C).

This document is the specification. What the ports and registers show is defined in the interface specification
(Barrow-CP Interface Specification), and the faults found in the plan are kept in the Barrow-CP Design Review.

.. contents::
   :depth: 1
   :local:

1. Overview
===========

1.1 Units
---------

The engine contains six functional units and two test units, listed in the table below.

=================  =============================  ====================================================================
Unit               Modules                        Function
=================  =============================  ====================================================================
Fill               ``cp_fetch``, ``cp_ring`` x8   Fetch addresses, slot allocation, fill intake, ring write, redirect
Argument store     ``cp_argstore``                Write intake, two banks interleaved on address bit 0, read arbiter
Parser lanes       ``cp_lane`` x4                 Packet decode, grid patch, COND, LOOP, CHAIN, WAIT and ARM
Fence scoreboard   ``cp_fence``                   64 signed counters, release vector
Dispatch           ``cp_dispatch``                Per-lane descriptor buffers, round-robin arbiter, two-beat output
Registers          ``cp_regport``, ``cp_regs``    Four-phase register port on ``reg_clk``, register file on
                                                  ``core_clk``
Memory BIST        ``cp_mbist``                   March C- on all ten macros, per-macro pass and fail
TAP                ``cp_tap``                     IEEE 1149.1 controller with IDCODE, BYPASS, MBIST_CTRL, MBIST_STATUS
=================  =============================  ====================================================================

SRAMs, clock gates and synchronizers sit behind wrappers (``cp_ring``, ``cp_arg_ram``, ``cp_clock_gate``,
``cp_sync`` and ``cp_reset_sync``).

1.2 Throughput
--------------

Lane ``l`` owns queues ``2l`` and ``2l+1``. Each lane sustains one dispatch per eight cycles, so four lanes give one
dispatch per two cycles, which is the rate of the 256-bit dispatch port (two beats per descriptor). Throughput is
``LANES``/8 dispatches per cycle, capped at 1/2. ``LANES`` is 4. Three lanes would give 375 dispatches per 1,000
cycles, below the port's rate, and five or six lanes cannot raise the rate above the cap, so four is the only count
that fills the port with the fewest lanes.

The sustained workload (bench run ``test=workload``) measures the rate over 1,000 consecutive dispatches after the
pipeline is full, with fills and argument writes running alongside and the dispatcher always ready. It must report at
least 500 dispatches per 1,000 cycles.

2. Clocks, Resets and Modes
===========================

2.1 Clocks
----------

Three clocks enter the block. They are asynchronous to one another in the functional modes. The table gives their
periods.

==============  ===============  ===================  ===========================================
Clock           Functional       Shift and capture    Domain
==============  ===============  ===================  ===========================================
``core_clk``    1176 ps          10 ns                Every unit except the two below
``reg_clk``     10 ns            10 ns                Register port handshake (``cp_regport``)
``tck``         40 ns            10 ns                TAP (``cp_tap``)
==============  ===============  ===================  ===========================================

Each clock may run slower than its functional period, at any ratio to the others. Setup uncertainty is 35 ps and
hold uncertainty 8 ps on every clock. Crossings between the clocks are bounded by one
``core_clk`` period (1.176 ns) of datapath delay.

2.2 Resets
----------

Each domain has its own active-low reset, ``rst_core_n``, ``rst_reg_n`` and ``trst_n``. ``rst_core_n`` and
``rst_reg_n`` reach only a two-flop reset synchronizer in their own domain, and every other flop of the domain takes a
synchronous reset from it, because no ASAP7 scan flop has an asynchronous reset. A domain is in reset from the second
rising edge of its clock after its reset pin falls until the second rising edge after it rises. Each domain's
synchronized reset is ORed into every clock-gate enable of the domain, so that gated flops see clock edges in reset.
The reset pins must be held low for at least 4 cycles of their own clock. A transfer accepted at one of the two
``core_clk`` edges that follow the fall of ``rst_core_n`` may or may not take effect.

The TAP group is the exception. IEEE 1149.1 requires ``trst_n`` to act asynchronously, so the TAP state machine, the
instruction register, the MBIST_CTRL run flop and the falling-edge TDO flops use asynchronous-reset cells, are left out
of the scan chains, and are the only non-scan flops. Synchronizer flops have no reset, so that they keep following
their source through a reset of their own domain.

The effect of a reset of one domain alone is listed in the table below. The interface specification gives what is
seen at each port.

===============  ======================================================================================================
Reset            Effect
===============  ======================================================================================================
``rst_core_n``   Every unit on ``core_clk`` returns to its reset state. Queues are disabled, queue bases are zero,
                 fences are zero, rings and argument banks keep their contents but every slot is free. ``fill_ready``,
                 ``argw_ready``, ``fetch_valid`` and ``disp_valid`` are low. A descriptor cut between its beats is
                 lost without ``disp_last``. The BIST controller ignores the run bit until it has seen it low. A
                 register access in flight is completed after the reset (section 9.3).
``rst_reg_n``    ``reg_ack`` is low. A register access in flight may or may not have been performed. After the reset
                 a request is taken only once ``reg_req`` has been sampled low on a ``reg_clk`` edge after
                 ``rst_reg_n`` rises, so a host that held it low through the reset may raise it in the first cycle
                 after the reset ends.
``trst_n``       The TAP enters Test-Logic-Reset, the instruction becomes IDCODE and the run bit is cleared. A BIST run
                 in progress stops (section 10.3).
===============  ======================================================================================================

2.3 Modes
---------

Timing closes in the five modes of the table below, at the slow corner for setup and at the slow and fast corners for
hold. Case analysis holds the test pins.

============  ===========================  ==========================================================================
Mode          Clocks                       Held
============  ===========================  ==========================================================================
``func``      Functional rates             ``scan_en`` 0, ``scan_mode`` 0
``shift``     10 ns, one tester source     ``scan_mode`` 1, ``trst_n`` 0 (``scan_en`` is a timed input)
``capture``   10 ns, one tester source     ``scan_en`` 0, ``scan_mode`` 1, ``trst_n`` 0
``bist``      Functional rates             ``scan_en`` 0, ``scan_mode`` 0, BIST active 1
``tap``       Functional rates             ``scan_en`` 0, ``scan_mode`` 0, BIST active 0
============  ===========================  ==========================================================================

3. Ports
========

Port names carry the interface prefix. The L2 request channel is part of the L2 interface and takes the fill budget.
Budgets are input and output delays relative to the mean clock arrival at the port registers. Every output of the
four valid/ready ports and of the register port comes straight from a register.

=================  ======  ====================================================================  =========  ========
Interface          Side    Signals                                                               Budget     Clock
=================  ======  ====================================================================  =========  ========
L2 request         north   ``fetch_valid``, ``fetch_ready``, ``fetch_addr[47:5]``,               640 ps     core_clk
                           ``fetch_tag[8:0]``
L2 fill            north   ``fill_valid``, ``fill_ready``, ``fill_tag[8:0]``,                    640 ps     core_clk
                           ``fill_data[255:0]``
Argument write     north   ``argw_valid``, ``argw_ready``, ``argw_addr[8:0]``,                   590 ps     core_clk
                           ``argw_fence[5:0]``, ``argw_data[127:0]``
Dispatch           east    ``disp_valid``, ``disp_ready``, ``disp_last``, ``disp_data[255:0]``   470 ps     core_clk
Register           south   ``reg_req``, ``reg_we``, ``reg_addr[15:0]``, ``reg_wdata[31:0]``,     4 ns       reg_clk
                           ``reg_ack``, ``reg_rdata[31:0]``
TAP                south   ``tck``, ``trst_n``, ``tap_tms``, ``tap_tdi``, ``tap_tdo``,           18 ns      tck
                           ``tap_tdo_en``
Scan               south   ``scan_en``, ``scan_mode``, ``scan_in[15:0]``, ``scan_out[15:0]``     4.5 ns     shift
Clocks, resets     south   ``core_clk``, ``reg_clk``, ``rst_core_n``, ``rst_reg_n``              bounded    none
=================  ======  ====================================================================  =========  ========

The pin count is 466 on the north side, 259 on the east side and 127 on the south side. ``scan_out`` is tied low in the
RTL and is driven by the chains once the flow stitches them. ``scan_mode`` holds the TAP group in reset, as
``trst_n`` low would, and forces the chip enable of every macro low, so that scan shift and capture never write a
macro and the TAP cannot start BIST during scan test.

4. Command Packets
==================

4.1 Format
----------

A command buffer is a sequence of 32-byte lines in L2, and each line holds one packet. Bit 0 of a line is bit 0 of
its lowest byte. Bits 7 to 0 hold the opcode, and the other fields depend on it. Bits that no field names are ignored.
The packets are listed below.

=========  ======  =============================================================================================
Packet     Code    Fields
=========  ======  =============================================================================================
NOP        0x00    none
DISPATCH   0x01    ``[15:8]`` flags, ``[24:16]`` record index, ``[255:32]`` kernel fields (copied to the descriptor)
COND       0x02    ``[10:8]`` compare, ``[24:16]`` record index, ``[39:32]`` skip count, ``[127:64]`` immediate
LOOP       0x03    ``[21:16]`` body length in lines (1 to 32), ``[47:32]`` iteration count
CHAIN      0x04    ``[106:64]`` target line address (byte address bits 47 to 5)
WAIT       0x05    ``[21:16]`` fence
ARM        0x06    ``[21:16]`` fence, ``[47:32]`` count (unsigned)
END        0x07    none
=========  ======  =============================================================================================

An opcode above 0x07 stops the queue with error code 1.

4.2 DISPATCH
------------

DISPATCH reads the argument record named by its record index and sends one 64-byte descriptor (section 5), whose grid
size comes from the record. The kernel fields, bits 255 to 32 of the packet, are the kernel's code address, workgroup
size and argument pointer, and the engine copies them without reading them.

4.3 COND
--------

COND reads the record named by its record index and compares the predicate, record bits 63 to 0, with the 64-bit
immediate. When the comparison is false, the next ``skip`` packets of the queue, counted in parse order, are consumed
without effect. A skipped packet of any opcode, a CHAIN or an END included, does nothing. The compare codes are
listed below.

======  ==========  ==============================================
Code    Name        True when
======  ==========  ==============================================
0       EQ          predicate = immediate
1       NE          predicate /= immediate
2       LTU         predicate < immediate, unsigned
3       GEU         predicate >= immediate, unsigned
4       LTS         predicate < immediate, two's complement
5       GES         predicate >= immediate, two's complement
6, 7    ALWAYS      always (no packet is skipped)
======  ==========  ==============================================

4.4 LOOP
--------

LOOP repeats the next ``length`` lines ``count`` times. The body is read again from the staging ring, so the ring keeps
its lines until the loop ends. A count of zero consumes the body once without effect, as a skip would. A length of 0
or above 32 stops the queue with error code 3, and a LOOP inside a loop body stops it with error code 2, whatever its
length. Packets of the body that a COND skips are counted in the body, so a COND near the end of the body may skip
past the body's end into the packets after the loop. In an iteration other than the last, the skip goes on into the
first packets of the next iteration.

4.5 CHAIN
---------

CHAIN redirects the queue's fetch to the target address. Lines after the CHAIN that were already fetched or are still
in flight are discarded, and parsing continues with the line at the target address. A CHAIN inside a loop body stops
the queue with error code 4.

4.6 WAIT and ARM
----------------

WAIT stalls the queue until its fence is released, that is until the fence count is zero or less (section 6). ARM adds its count to the fence count. The count and the release bit change three cycles after the scoreboard
takes the ARM, and the lane parses no later WAIT of that queue before then. Packets of one queue take effect in order, so an ARM is applied before any later WAIT
of the same queue tests its fence. Between the two queues of a lane, and between lanes, the order of ARMs and WAITs
follows parse order and is not otherwise defined.

4.7 END
-------

END stops the queue, whose state becomes ENDED until software clears its enable.

5. Dispatch Descriptor
======================

A descriptor is 64 bytes, sent as two 256-bit beats, beat 0 first. The table gives its fields.

======  =============  =========================================================================================
Beat    Bits           Field
======  =============  =========================================================================================
0       ``[2:0]``      Queue number
0       ``[7:3]``      Zero
0       ``[15:8]``     Flags, from the packet
0       ``[24:16]``    Record index, from the packet
0       ``[31:25]``    Zero
0       ``[255:32]``   Kernel fields, packet bits 255 to 32
1       ``[31:0]``     Grid size X, record bits 31 to 0
1       ``[63:32]``    Grid size Y, record bits 63 to 32
1       ``[95:64]``    Grid size Z, record bits 95 to 64
1       ``[127:96]``   User value, record bits 127 to 96
1       ``[143:128]``  Sequence number of the dispatch within its queue, counted from 0 at the queue's enable
1       ``[255:144]``  Zero
======  =============  =========================================================================================

Descriptors of one queue leave in parse order. Descriptors of different queues are interleaved in an order that the
arbiter chooses (section 8).

6. Fences
=========

The scoreboard holds 64 fences. Each fence count is a 16-bit two's complement number, zero after reset. Every argument
write that the port accepts decrements the count of the fence that it names, and ARM adds to it. An ARM and a
decrement on one fence in one cycle both apply. A fence is released while its count is zero or less. A count that
would pass 32767 or -32768 saturates there and sets the fence's sticky overflow flag, which software clears by writing
1 to it.

The count is signed, not clamped at zero, because kernels write their arguments before the engine parses the command
buffers that use them. A write that arrives before its ARM takes the count below zero, and the later ARM brings it
back to zero, so the WAIT that follows passes.

6.1 Fence loop
--------------

The cycle numbers below count from the cycle in which the write is accepted at the port.

=======  =====================================================================================================
Cycle    Action
=======  =====================================================================================================
0        The write is accepted (``argw_valid`` and ``argw_ready`` high).
1        The record is written to its bank. The fence count is decremented, and the release vector register is
         loaded with the release state of every fence's next count.
2        Each waiting queue tests the release bit of its fence. A released queue leaves its wait, and its next
         packet's argument request takes its lane's request slot ahead of the partner queue.
2 to 5   The argument request is granted and the bank is read.
4 to 7   The record reaches the queue's record register.
=======  =====================================================================================================

A lane waiting on a fence therefore reads its argument at most 5 cycles after the fence's last write is accepted, and
it reads the new data, because the write reaches the bank in cycle 1, before any read that the release allows. The
read comes as late as cycle 5 when the WAIT is decoded in the cycle of the last decrement and the partner queue is
busy, since the waiting queue must still read and decode its next packet. The bound holds when no other lane and no
later write contends for the bank. Waiting is level-sensitive, so a WAIT that begins in the cycle of the last
decrement still wakes one cycle later.

The bound can be seen at the ports. A second write to the same record accepted in cycle 5 reaches the bank in cycle
6, which blocks a read in that cycle, so a read in cycle 5 or earlier returns the first write's data and a read in
cycle 7 or later returns the second's.

7. Queues, Fill and Parsing
===========================

7.1 Queue states
----------------

Each queue is in one of the states below, which Q_STATUS shows.

=======  =========  ==========================================================================================
Code     State      Meaning
=======  =========  ==========================================================================================
0        IDLE       Enable is 0
1        RUNNING    Enabled and parsing, or waiting for a line
2        WAITING    Stalled on a fence
3        ENDED      END was parsed; stays until enable is cleared
4        ERROR      A packet error stopped the queue; the code is in Q_STATUS
=======  =========  ==========================================================================================

Setting a queue's enable from 0 to 1 starts it at the line address in its Q_BASE registers, taken at that moment. The
dispatch sequence number restarts at 0. Writing Q_BASE while the queue is enabled changes nothing until the next
enable. Clearing the enable stops the queue at the next packet boundary. Fence counts are not changed, so software must
not reuse a fence that a disabled queue armed until the producer's writes have arrived. A DISPATCH whose argument request was already granted completes, so after the enable is cleared the queue forms at
most one more descriptor, besides those already in the lane's descriptor register and the dispatch buffers. A COND
whose request was granted has no effect, and requests not yet granted are withdrawn. A waiting queue leaves its wait. If the queue is enabled again before that last descriptor has left the lane, the
old stream's descriptor is sent first with its old sequence number, and the new stream follows from 0.

7.2 Fetch and staging rings
---------------------------

Each queue has a staging ring of 64 lines, one ``fakeram7_64x256`` macro. The fetch unit sends requests for
consecutive lines of each running queue, each with the tag ``{queue[2:0], slot[5:0]}``, choosing among queues round
robin. After the last line of the address space it fetches line 0. It keeps at most 64 lines per queue between the oldest line that the lane still needs and the newest request.
Fills may return in any order, and each is written to its slot. A slot is never given a new request while its fill is
outstanding, whether the queue chains, is disabled or is re-enabled. A fill for a slot that a CHAIN or a re-enable has
made stale is accepted and dropped. A fill whose tag names no outstanding request is dropped and sets the sticky
fill-tag error flag in ENGINE_STATUS. A request that the fetch unit has chosen while L2 holds the presented one
waits behind it, and is withdrawn, with its slot freed, once its queue stops at END or in error or is disabled, or a
BIST run starts; so after a queue stops, L2 sees no request of it other than one already presented.

The fill port writes a ring with priority over the lane's read of it. The fill data reach the south row of rings
through a pipeline register, so a fill accepted in cycle 0 is written in cycle 2.

7.3 Parsing
-----------

A lane alternates between its two queues packet by packet, skipping a queue that has no line ready or is waiting or
stopped. A DISPATCH takes ring read, line capture, decode, argument request, record capture, patch, and two descriptor
beats into the lane's output buffer. The lane overlaps the ring read, decode and argument request of the next packet
with the patch and beats of the current one, and each queue has its own record register, so that a woken queue's
record never displaces its partner's.

A queue enters its wait only once its record register is free, that is once its previous DISPATCH has been patched
into the lane's descriptor register, so a waiting queue always has room for the record that its wake requests. A
waiting queue then reads and decodes its next packet once, holds it, and is skipped by the alternation until its
fence is released. Its argument request (a DISPATCH's record or a COND's predicate) then takes the lane's next request
cycle ahead of the partner queue, whether or not the output buffer has room.

The lane chooses its argument request afresh in every cycle, the woken queue first. After every request, granted or
refused, the lane's turn passes to the other queue, and a woken queue whose request was refused loses its priority,
so that two woken queues cannot starve each other or push each other past the bound.

7.4 Errors
----------

A packet error stops the queue in state ERROR with the code below. Fetch for the queue stops, and earlier packets are
unaffected.

======  ===================================
Code    Cause
======  ===================================
1       Opcode above 0x07
2       LOOP inside a loop body
3       LOOP length 0 or above 32
4       CHAIN inside a loop body
======  ===================================

8. Argument Store and Dispatch
==============================

8.1 Argument store
------------------

The argument store holds 512 records of 128 bits in two ``fakeram_256x128`` banks. Record address bit 0 selects the
bank and bits 8 to 1 the row. An accepted write is written in the next cycle, with priority over lane reads of that
bank. Two writes to one record are applied in the order accepted. ``fill_ready`` and ``argw_ready`` are high except in
reset and from the start of a BIST run until the next core reset, so neither port applies back-pressure in mission
mode. Each bank serves one lane read per cycle, chosen round
robin among the requesting lanes.

8.2 Dispatch
------------

Each lane hands complete descriptors to its own buffer in the dispatch unit, which holds one descriptor. The arbiter picks among full buffers
round robin and sends the two beats of one descriptor in consecutive transfers, with ``disp_last`` on the second beat.
``disp_valid``, ``disp_last`` and ``disp_data`` stay unchanged while ``disp_ready`` is low. ``disp_valid`` may
drop between the two beats of a descriptor, but no beat of another descriptor comes between them.

9. Registers
============

9.1 Register port
-----------------

The register port is a four-phase handshake on ``reg_clk``. The host raises ``reg_req`` with ``reg_we``,
``reg_addr`` and ``reg_wdata`` stable, the engine performs the access on ``core_clk`` and raises ``reg_ack`` (with
``reg_rdata`` valid for a read), the host lowers ``reg_req``, and the engine lowers ``reg_ack``. The host keeps its
signals unchanged from raising ``reg_req`` until it sees ``reg_ack``. Addresses are byte addresses of 32-bit
registers, and bits 1 to 0 are ignored.

9.2 Register map
----------------

The table lists the registers. Unmapped addresses read as zero and ignore writes. Bits that no field names read as 0
and ignore writes. Every access is acknowledged. A sticky flag that is set in the cycle in which software clears it
stays set. The register port stays in service during a BIST run, and queue enables written then take no effect until
the next core reset. Q_CTRL reads such an enable back, and Q_STATUS shows the queue RUNNING although it fetches and
parses nothing.

=================  ==================  ======  =================================================================
Address            Name                Access  Fields
=================  ==================  ======  =================================================================
0x0000             ID                  RO      0x42435001
0x0004             ENGINE_STATUS       RO      ``[7:0]`` queue active (RUNNING or WAITING), ``[8]`` BIST active,
                                               from the cycle in which a run drops ``fill_ready`` and
                                               ``argw_ready`` until the next core reset, ``[9]`` fills
                                               outstanding, ``[10]`` fill-tag error (sticky, cleared by writing
                                               1 to this bit)
0x0008             FENCE_OVF_LO        RW1C    Overflow flags of fences 31 to 0
0x000C             FENCE_OVF_HI        RW1C    Overflow flags of fences 63 to 32
0x0010             DISPATCH_COUNT      RO      Descriptors whose beat 1 was sent, modulo 2^32
0x0100 + 0x10*q    Q_BASE_LO           RW      ``[31:5]`` line address bits 31 to 5 of queue q
0x0104 + 0x10*q    Q_BASE_HI           RW      ``[15:0]`` line address bits 47 to 32
0x0108 + 0x10*q    Q_CTRL              RW      ``[0]`` enable
0x010C + 0x10*q    Q_STATUS            RO      ``[2:0]`` state, ``[7:4]`` error code, ``[13:8]`` head slot, the
                                               ring slot of the queue's next packet, ``[21:16]`` fence waited on
0x0200 + 4*f       FENCE_COUNT         RO      Count of fence f, sign-extended to 32 bits
=================  ==================  ======  =================================================================

The error code and the fence in Q_STATUS keep their values until the queue is next enabled.

9.3 Handshake across clocks
---------------------------

``cp_regport`` captures the request and raises an internal request level, which a synchronizer carries to
``cp_regs``. ``cp_regs`` performs the access, holds its read data, and raises an internal acknowledge level, which a
synchronizer carries back. A read takes two ``core_clk`` cycles, because the 64 fence counts and the eight queues are
selected in the first and the register is chosen in the second. ``cp_regport`` then samples the read data and raises ``reg_ack``. Both levels fall in the
same order, so the read data are stable whenever they are sampled.

The acknowledge carries a performed flag, which is set with it for an access that ``cp_regs`` has performed. After a
core reset, ``cp_regs`` performs no access until it has seen the request level low. If it sees the level high first,
it raises the acknowledge with the flag low and performs nothing. A core reset also clears the flag, so an
acknowledge that ``cp_regport`` still sees from before the reset arrives without it. ``cp_regport`` samples the flag
with the acknowledge, raises ``reg_ack`` only with the flag set, and otherwise withdraws the request and issues it
again once the acknowledge has fallen. An access that was acknowledged before a core reset is therefore never
repeated, and one that was not acknowledged is performed once the core leaves reset. A reset counts as before
``reg_ack`` when the ``core_clk`` edge on which it clears the core domain, the third after ``rst_core_n`` falls, comes
before the ``reg_clk`` edge on which ``reg_ack`` rises.

10. Memory BIST and TAP
=======================

10.1 TAP
--------

The TAP follows IEEE 1149.1 with a 4-bit instruction register. It has no boundary-scan register, since the block is
embedded. The instructions are listed below, and unused codes select BYPASS.

=============  ======  ========  ==============================================================================
Instruction    Code    Length    Data register
=============  ======  ========  ==============================================================================
IDCODE         0001    32        0x1B0C0001 (version 1, part 0xB0C0, manufacturer field 0, set at integration)
MBIST_CTRL     1000    1         ``[0]`` run
MBIST_STATUS   1001    11        ``[0]`` done, ``[10:1]`` fail of macros 0 to 9
BYPASS         1111    1         Zero
=============  ======  ========  ==============================================================================

Data shift out least significant bit first. ``tap_tdo`` and ``tap_tdo_en`` change on the falling edge of ``tck``,
and ``tap_tdo_en`` is high in Shift-IR and Shift-DR. ``tap_tdo`` is 0 outside those states. Capture-IR loads 0001.
The instruction is loaded on the falling edge of ``tck`` in Update-IR. MBIST_CTRL captures the current run bit and
sets it on the falling edge of ``tck`` in Update-DR, so a ``tck`` stopped at 0 after that edge still starts the run.
The run bit is cleared asynchronously by ``trst_n`` and synchronously in Test-Logic-Reset. It reaches
``core_clk`` through a synchronizer driven straight from the run flop, with no logic between them.

Macro numbers 0 to 7 are the rings of queues 0 to 7, and 8 and 9 are argument banks 0 and 1.

10.2 BIST operation
-------------------

A run starts when the synchronized run bit rises while the controller is armed. The controller stops new fetches,
waits until no fill is outstanding, then drops ``fill_ready`` and ``argw_ready``, stops the lanes and takes the
macros. It runs March C- at 850 MHz, ⇑(w0) ⇑(r0,w1) ⇑(r1,w0) ⇓(r0,w1) ⇓(r1,w0) ⇑(r0), with all-zero and all-one
words. The even rings are tested in a first pass and the odd rings in a second, because the two rings of one lane
share a comparator after the lane select. Both argument banks run in parallel with the first pass. A run gathers a miss bit for each macro, set at the first miscompare of the macro and held to the end of the run.
The fail bits take the miss bits on the edge on which done rises, and they change at no other time. The controller steps one shared 8-bit address, so the first pass covers 256 rows (the
rings take only the first 64) and the second 64, about 3,200 cycles in all. A run start or a core reset
clears done and leaves the fail bits as they are, and MBIST_STATUS shows them only while done is 1.

A run destroys ring and argument contents, and the engine stays stopped until a core reset. After a core reset, and
after done, the controller is armed only once it has seen the run bit low, so a new run needs the bit cleared and set
again. A run bit left at 1 therefore never restarts BIST when the core reset that follows a test ends.

10.3 Stopping a run
-------------------

Clearing the run bit during a run stops the test with done low. The engine stays stopped until a core reset.
Clearing it after done leaves MBIST_STATUS unchanged until the next run or core reset.

11. Clocking and Power
======================

Every register group on ``core_clk`` sits behind a clock gate. One root gate serves each unit region (fill, each
ring, each lane, argument store, fence, dispatch, registers and BIST), and finer gates below them serve the wide
registers (line, record and descriptor registers). The argument write port's input registers are the exception:
they run on the free clock with a load enable, because a gate enabled from ``argw_valid`` would have the port's
590 ps budget and the gate's early clock in the same cycle. One gate on ``reg_clk`` is enabled while a request is
pending.
Every gate is an ``ICGx*`` cell in the ``cp_clock_gate`` wrapper, with its test enable on ``scan_en``, so every gated
clock runs during shift. The SRAM clock pins hang on the gated clock of their ring or argument-store region.

The block is idle when every queue is disabled or ENDED, no fill or argument write is arriving, the dispatch buffers
are empty and the register port is quiet. Only the root buffers, the gate enables and the synchronizers are then
clocked. Standard-cell power in that state must be at most 15% of the sustained workload's, and at least 90% of flops
sit behind a clock gate.

12. Floorplan and Sizes
=======================

12.1 Outline
------------

The die is a landscape rectangle, 1.5 times as wide as it is high, at 54% starting utilization, counted as the
standard cells of the scan-inserted netlist plus the macros over the core. The plan's estimate, with about 7,500 um2
of standard cells and 15,258 um2 of macros, is 22,758 um2 / 0.54 = 42,144 um2, or 251.4 by 167.6 um. Up to RTL
freeze the flow computed the outline from the synthesized netlist; the outline is then fixed, and the floorplan takes
it from the flow's settings, so that a netlist changed after freeze keeps it.

RTL freeze is declared at commit 2ec433d, whose last change gave each macro its own copy of the BIST select. The
outline that the flow measured on that netlist (run 8 of the Barrow-CP Run Record) is fixed:

==============================  ======================================================================
Die                             265.302 x 176.850 um (46,919 um2), aspect 1.50
Core                            260.982 x 172.530 um (45,027 um2)
Standard cells, synthesized     9,004.7 um2 (61,310 cells, 11,826 flops)
Macros                          15,257.8 um2 (ten)
Starting utilization            53.9% (54% asked; the die snaps to the placement grid)
==============================  ======================================================================

After freeze an RTL change needs a reason from a report, a review or a failing test, and its commit gives that
reason. The mended RTL of commit 1934cec synthesizes to 9,153.7 um2 of standard cells (62,449 cells), which fill the
fixed core to 54.2% at floorplan (run 20 of the Barrow-CP Run Record).

12.2 Macro placement
--------------------

A column of four rings (4 x 46.8 = 187 um) does not fit the core's height, so the rings are placed as facing pairs,
one pair per lane. Each pair turns its pins, which are on one edge in M4, into a shared channel, where the lane
select, the line register and the pair's BIST comparator sit. The left ring is mirrored (MY) and the right one is
unrotated (R0). The regions are listed below.

========================  =========================================================================================
Region                    Contents
========================  =========================================================================================
North row, west           Ring pair of lane 0, flush with the north edge
North row, centre         Fill and fetch intake, below the ``fill_`` and ``fetch_`` pins
North row, centre east    Ring pair of lane 1
North-east                Argument bank pair below the ``argw_`` pins, fence scoreboard beneath
Middle band               Lanes 0 to 3 beside their pairs, fill write pipeline
South row                 Ring pairs of lanes 2 and 3, mirrored like the north row, flush with the south edge
South-east                Registers, TAP and BIST controller, beside the ``reg_``, ``tap_`` and ``scan_`` pins
East, middle              Dispatch buffers, arbiter and output stage, beside the ``disp_`` pins
========================  =========================================================================================

The north row holds two ring pairs (2 x (2 x 33.25 + 14) = 161 um) and the argument pair (2 x 16.72 + 14 = 47.4 um),
208.4 um of the core's 251 um width, which leaves about 36 um for the intake gap and 7 um for halos. If the halos do
not fit, the argument pair moves below the north row on the east edge.

12.3 Timing margins
-------------------

The slow-corner path from an SRAM clock to the channel's line register is about 240 ps of macro delay (218 ps typical
plus the 10% derate on a typical-only view), the wire across the channel and the register's setup, well inside the
period less uncertainty (1176 - 35 = 1141 ps). Each ring's read data go straight into the line register of its own
queue, and the lane select and the BIST comparison follow that register. The write data bus to the south row, the argument
read data to the lanes and the descriptors to the dispatch stage each carry a pipeline register, since none of them
is latency-critical. Placed timing at the slow corner must come within 5% of the period (59 ps) before routing.

The repairs after placement carry margins for what the later stages take. In run 8 the worst setup path lost 5.5 ps
from the tree to global route and 18.6 ps from global route to the routed database, and hold at FF lost 12.5 ps from
global route to the routed database. The margins are set from those figures and are listed in the next table.

============================  ==========  ==========================================================================
Repair                        Margin      Reason
============================  ==========  ==========================================================================
Setup after the tree          30 ps       What global and detailed routing took in run 8, rounded up
Hold after the tree           20 ps       As at global route; paths between registers, on the placement estimate
Setup at global route         20 ps       What detailed routing took in run 8 (18.6 ps)
Hold at global route          20 ps       What detailed routing took at FF in run 8 (12.5 ps), with the test modes
Hold on core_clk inputs       +30 ps      At global route, in ``func`` and ``bist``: run 10 lost 25.3 ps at FF there
Slew at global route          30%         Routed nets reached 0.468 ns against 0.32 ns in run 8
Capacitance at global route   20%         As the placement stage
============================  ==========  ==========================================================================

Hold is repaired at global route under the flow's constraints and then under those of ``shift``, ``capture`` and
``bist``. The one tester source of the first two times the reset pins, the chains and the ports in a way that the
flow's constraints do not, and the port budgets of ``bist`` count from a mean arrival of its own. The flow's
constraints are read again last, and their repair runs once more, followed by one more hold repair on that
session's own routes, since its slew repair and the new routes of the changed nets take some hold paths under the
margin again (run 22's last global route missed hold at FF by 13.7 ps on a ring macro's write data, and a second
hold repair on that global route met it). Run 9 repaired all hold there, where every buffer
passes through an incremental route, and its 6,597 hold buffers took about 85 minutes. Hold between registers under
the flow's constraints is now repaired after the tree, on the placement estimate. Port paths and the test modes wait
for global route, since the clock corrections there move the port registers' gates. A first try that repaired every
mode after the tree gave port and reset paths 2,660 buffers ahead of those corrections, which took hold buffers to
8.5% of cell area and setup to -31 ps.

In run 9 the worst setup path under the flow's constraints lost 9.1 ps from global route to the routed database,
inside the 20 ps margin, and hold at FF gained 2.6 ps. In run 10 hold at FF lost 25.3 ps on the core_clk input paths
(``fill_data`` and ``fill_tag`` into the fetch intake registers), since the core_clk mean arrival that the port
budgets count from fell 19 ps at FF once routed. The global-route repairs under the flow's and ``bist``'s
constraints therefore ask those input paths for 30 ps more hold: the port constraints take their minimum input delay
from a margin that only these repairs set, and sign-off reads it as 0. In run 11 this left the input paths short of
setup at global route (-15.8 ps at SS on ``argw_data`` and ``fetch_ready``): the fetch intake registers and the
reference register scale differently between SS and FF, so a hold buffer sized for FF costs about three times its
delay at SS. Routing then took 6.7 ps of setup and none of the port hold, and eleven flavor swaps in the ECO closed
setup at +5.1 ps with hold at +10.3 ps at FF. The 30 ps is therefore more than these paths need; 10 to 15 ps, or an
intake chain of the same cells as the rest of the tree, would leave setup room at global route.

The ECO on the routed database closes what is left by threshold-flavor swaps first, in three passes: hold under
``shift``, hold under ``bist``, then setup and hold under the flow's constraints, each keeping the earlier passes'
swaps. An R cell and its L twin have the same outline and pin shapes, so a swap needs no new placement or wire, only a
new GDS. Setup misses go one flavor faster and hold misses one flavor slower, and a swap that breaks the other check
is undone. In run 9 the flow pass's seven swaps took setup from -2.0 to +7.0 ps, and the shift pass's three took one
hold miss from -22.2 to -17.7 ps at FF. Each pass took about four minutes.

Only misses that the swaps leave are repaired by new cells and a reroute. The nets on new or resized cells, the nets
whose pins changed and the nets of every cell within 1 um of a new one lose their wires and keep their guides, and the
detailed router connects them again. The router still visits every window of the die in its first iterations and
works on the nets there, whatever it was handed. On run 12's database, with 209 nets handed over, its track
assignment took 370,893 vertical wires (the route stage 370,878) and its first two iterations took 39 minutes each
at four threads, against 15 at twelve threads in the route stage. Holding back the guides of every net that kept its
wire cut the track assignment to 1,819 wires but neither iteration's time. Both iterations leave about 1,080 markers,
nearly all M1 and M2 spacing, which the route stage did not report on the same wires.

The reroutes of runs 10 and 12 stopped with DRT-1231 (a pin without an access point) on register pins of nets that no
pass had handed over. In run 12 the named pins (``u_regs.base_q[87]_reg/SE`` and
``g_lane[0].u_lane.desc_record_q[110]_reg/SI``, then ``u_fence.g_fence[62].count_q[6]_reg/D``) lie 57 to 180 um from
the nearest of the seven new cells, and their nets kept their wires. No cell moved in legalization, the pin access
computed again in the ECO session equalled that of the route stage for every existing instance, and every net had its
guides after the incremental global route. The stop recurs on the same pin at the same point of the third iteration
with the guides of the untouched nets held back, so it comes from the router's own rework of wires that it reads
back from the database, not from the ECO's changes, and routing the neighbours' nets again does not prevent it. When
it happens, the named cell's nets lose their wires and keep their guides, and the route runs again, three routes at
most. The log names each such pin, the nets that it added and the minutes of each route.

In run 12 the reroute stopped with DRT-1231 in all three routes, and the run's one hold miss (-6.0 ps at FF, the
scan path from ``u_ring_q7.bist_active_reg`` into ``u_ring_q6.bist_active_reg``) stayed open. The path's only cell is its launching register, already of the slowest
flavor. Its launch clock was the cause: the register's clock buffer stands beside it, about 100 ps of wire from the
BIST clock's branch, and that wire's delay at FF fell 22.8 ps from the global-route estimate to the routed
extraction, while the capture register's fell 3.6 ps less. Of the 20,801 endpoints that ``shift`` times under 80 ps
of hold at both stages, the mean moved -0.6 ps from global route to the routed database and the six largest losses
(28 to 38 ps) all start at that register. A hold miss left after the data-path swaps is therefore now also mended at
its launch: a clock buffer that drives the launching register's clock pin alone goes one flavor slower. That delays
this register's launches and captures and nothing else, and the swap is taken back unless the failing endpoint gains,
the register's launches keep their setup margin and its captures their hold margin. On run 12's final database the
step moved that buffer from L to R and took the path to +5.0 ps, and the worst hold at FF to +3.3 ps, with no new
cell or wire.

A marker that the detailed router leaves is mended by the router. The nets that the marker names lose their wires,
keep their guides and are routed again, in at most two further routes. A pass that routes mends its own markers, and
the last pass mends those that its input still holds when no pass of the stage routed, as listed by the route stage's
marker report. Each pass's summary gives the nets routed again, the routes made and the router violations that
remain. Run 12's one marker, an M2 via landing 13 nm from ``u_ring_q7.u_sram``'s obstruction where the rule is 18 nm,
names ``g_lane[3].u_lane.u_queue1.read_data[142]``, which the last pass therefore routes again. In run 13, the release
run, the router left no marker; the same launch clock buffer went from L to R and took the same scan path from -4.0
to +7.0 ps at FF, three flavor swaps closed setup at +6.1 ps, and no cell was added or wire routed again.

12.4 Clock tree
---------------

The tree builder balances each clock gate's subtree by a chain of delay buffers ahead of the gate. The specification
holds every register on a port path within 5% of the period (58.8 ps) of its clock's mean arrival, at every corner.
In run 8 the chain ahead of the fetch intake gate came out about four buffers too long, and its 266 port registers
arrived up to 107 ps after the mean at SS. Placement-stage estimates of those arrivals were up to 80 ps off the
routed figures, and global-route estimates were within 20 ps, so the tree is corrected at global route.

The correction measures the port registers grouped by the clock gate above them. A gate whose registers sit more than
15 ps late on average has its clock pin moved up its delay chain by the number of buffers whose measured delay comes
nearest that offset, and an early one gets a delay buffer at its clock pin for each 20.6 ps (one such buffer's delay
at SS). A single port register still more than 55 ps off is clocked from the net above its leaf buffer, or gets a
delay buffer. Two rounds are made, each in a session of its own that routes its database whole before it measures. A clock net whose sinks see more than 60 ps at SS gets a buffer for each group of distant sinks (30 um), since
one such net, the BIST select copies beside their macros, reached 123 ps at TT when routed in run 8.

In run 9 that buffer stood below the net's driver, so the far group arrived one buffer later. Those groups held the
reset and request synchronizers and some port registers: 17 port registers ended over the limit at SS (worst
``u_req_sync.sync_q_reg``, 106 ps), and the reset synchronizer missed hold in ``shift`` and ``capture``. Where the
net's driver is a buffer, the new buffer is now its sibling, its input on the net above the driver, so that the far
group keeps its arrival; a net driven by a clock gate keeps the buffer below the gate. Since a register clocked from
the net above its leaf buffer loads that net, the split runs again after the port-register moves.

Run 10 still ended with 47 clock pins over 60 ps at TT, the worst 205.7 ps on ``u_reset_core.rst_q_reg``. Placement
leaves each reset synchronizer beside its reset port at the die's edge, and the tree fed it from a branch about 220 um
away, where neither the moves nor the split (which needed two groups on a net) could help. Each synchronizer now moves
to the centroid of its clock's registers ahead of the tree: its output is a synchronous reset of all of them, and the
long wire is then on its reset input. A net whose sinks form one group far (over 60 um) from its driver is now split
too, with the new buffer below the driver: hung beside a driver that was a repeater on a long trunk, it took that
repeater's place, and in the first try of run 11 the fetch intake registers below the trunk came 20 ps later (up to
61 ps after the mean at FF). A third session after the two rounds of corrections makes only the slew splits, on the
routes that the second round's moves left, and a fourth moves clock gates only, for what the splits moved.

Run 11 still ended with 23 clock pins over 60 ps at TT, all on two leaf nets of the fetch fill registers (88 and 75 ps)
whose sinks centred 53 and 60 um from their H-tree buffers. The slew round had read both under 60 ps at SS, but
hold repair crowded the area, and the last global route and the router detoured them to about 100 um. The slew round
therefore also takes every register clock net with a sink over 50 um from its driver, whatever its slew reads
there; run 11's routed leaf nets centred 30 to 50 um from their buffers stayed at or under 53 ps at TT. A lone far
group no longer gets a buffer below a buffer driver: the driver itself moves to the group and its input net takes the
long wire, so that the group keeps its number of stages. With a buffer below, in the first try of run 12, three
argument-write port registers came 70.2 ps after the mean at SS, where no later round could move them. A lone group
driven by a clock gate still gets a buffer below the gate.

These rounds were an open loop. Each one edited on the placement estimate and was judged only by the next session's
global route, and a clean rebuild of release 1.0 (run 14) shows where that leads. Its first global route read the
intake registers 22 ps earlier than runs 12 and 13 did on a tree of the same cells and places, and the slew and gate
rounds then left them at +77.2 ps at SS, worse than they found them. The cause lay in the tree. The tree builder
hung the intake gate, which stands in the intake gap at x = 85 um, on a leaf buffer in the channel west of ring q1,
so its delay chain crossed the macro twice. Over a macro M4 is blocked, and global routes took those two nets of
about 40 um to 131 and 139 um. The intake registers then read 45 ps later at global route than on the placement
estimate, where the rest of the tree moved 19 ps.

The tree stage therefore mends the feed of every port-register gate. A gate whose driver lies over 20 um away is
moved to the output of the last buffer of its own chain that stands within 20 um of it, and the latency it loses is
put back by delay buffers at its clock pin, one measured and the rest counted from its step. The intake gate now
takes its clock from ``delaybuf_48_core_clk`` beside it through seven delay buffers. With every port gate fed over
short wires the placement estimate of its registers holds, so the gates are balanced in the tree stage as well, by
the rule above. Single port registers still wait for global route, since their leaf nets can be long.

The rounds at global route are now judged. Each session writes, for the database it starts from, the number of port
registers over the limit, the number of clock sink pins over 60 ps at SS and the worst port register. A round
that leaves more port registers over than it found is undone: the next session stops, says so in its log, and
make runs it again from the round's own input. With that count equal, a round that leaves more clock pins over is
undone, and with both equal, one that moves the worst register further out beyond 45 ps. Port registers come first
because their offsets at global route hold once routed, while most clock pins over 60 ps at SS there meet the limit at
TT: in run 19 a rule that weighed both counts alike undid a clock round that took the intake registers from 542
readings over to 2, because it left 53 clock pins over instead of 32. In the first try of run 15 the rule also undid
every round that moved the worst register beyond 45 ps, and so undid the slew round, which had taken the clock pins
over 60 ps at SS from 208 to 39 and the worst register from 48.7 to 57.8 ps.

Two changes come from run 19, whose tree again fed the fetch gates from a leaf buffer 40 um away. First, the
slew round's far-net rule leaves out the clock pins of the port-register gates: a split of the net that feeds such a
gate puts a buffer ahead of it and moves all its registers, and in run 19 it put six intake registers at +107 ps. A
gate's feed is still split when its slew reads over 60 ps. Second, the outline is held at the one fixed at RTL
freeze (section 12.1), which run 19 had left.

Run 20 showed that the slew round cannot be judged alone. A split buffer hung beside its driver loads the net above
it, so the splits move whole subtrees and the core_clk mean: its slew round took the clock pins over 60 ps at SS from
211 to 18, but left the 266 intake registers 30 ps later against a mean 20 ps earlier, and was undone before the gate
round that follows it could put the gates back. The slew round and the gate round are therefore judged as a pair,
against the slew round's input. The gate round no longer takes a move up a gate's chain that would leave the gate
more than 15 ps off: run 20's fill gate, fed straight from a leaf buffer 74 um away, skipped it for 105 ps and ended
64 ps early. Such a gate skips buffers of the delay line below it instead, if it has one, which are short wires of
about 18 ps each and move only the registers below that line. And a single port register beyond the 58.8 ps limit
is clocked from above its leaf buffer in the gate round too. From run 20's slew-round database the pair read no port
register over its limit (worst 49.8 ps) and 12 clock pins over 60 ps at SS.

Run 23 showed that the count of clock pins over 60 ps does not rank the rounds by what fails once routed. Its last
global route read 13 register clock pins over 60 ps at SS: the eleven at 60.6 to 63.8 ps met 60 ps at TT once
routed, and the two at 71.9 and 72.2 ps, the far pair of a lane record leaf net, read 67.9 and 68.1 ps and failed.
Its second slew round had split that net and taken the slowest clock pin to 65.7 ps, but it left 18 pins over
instead of 13 and was undone. With the count of port registers over equal, a round that leaves more clock pins over
is therefore kept when it takes the slowest clock pin down by more than 1 ps, and a third slew round splits the nets
that the second round's splits and moves left slow, judged by the repair session in the same way. In run 24 the
second round was kept on that rule (18 pins over, slowest 65.7 ps against 72.2 ps), and the third split the three
nets it left and read no clock pin over 60 ps at SS (slowest 59.3 ps) and the worst port register at 44.7 ps.

12.5 Power grid
---------------

The grid uses M1 and M2 rails, M5 and M6 straps, M7 stitching and an M8 and M9 mesh. Supply enters from a bump array
of 50 um pitch, VDD and VSS alternating in a checkerboard. The specification allows 3% static drop at 1.25 times the
workload's power with 3 mW per macro. Drop is linear in current, so the limit at the workload's own power is
3% / 1.25 = 2.4%, and the grid is designed for 1.8%.

13. Unit Interfaces
===================

The signals between units are listed here so that each unit can be built and tested on its own. All are on
``core_clk`` except where noted. A request that waits for a grant holds its payload unchanged, and does not depend
combinationally on the grant. The lane's argument request is the one exception, since the lane chooses it afresh in
every cycle (section 7.3).

13.1 Fetch and rings
--------------------

The table lists the fetch unit's signals to the lanes, rings and BIST controller. Slot pointers are 7 bits wide, with
bit 6 a wrap bit.

=============================  =======  ===========================================================================
Signal                         Dir      Meaning
=============================  =======  ===========================================================================
``ring_filled[q][63:0]``       out      Slot holds the fill of its current request
``ring_alloc_ptr[q][6:0]``     out      Next slot to be requested; a slot ``s`` with ``s`` = alloc pointer is not
                                        yet requested, whatever its filled bit says
``lane_free_ptr[q][6:0]``      in       Oldest slot the lane still needs; the fetch unit keeps alloc minus free
                                        at most 64
``lane_redirect[q]``           in       One-cycle pulse for CHAIN
``lane_redirect_slot[q]``      in       Slot after the CHAIN; becomes the alloc pointer. Slots from it up to the
                                        old alloc pointer are freed, and outstanding ones become stale
``lane_redirect_addr[q]``      in       Target line address ``[47:5]``
``lane_stop[q]``               in       Level; queue parsed END or stopped in error, so no more fetches
``ring_wr_en[q]``              out      Fill write of ring q this cycle (one-hot over q)
``ring_wr_slot[5:0]``          out      Slot written
``ring_wr_data[255:0]``        out      Line written, shared by all rings
``fills_outstanding``          out      Some slot of some queue is pending or stale
``bist_hold``                  in       Stop sending new fetch requests
``bist_active``                in       Hold ``fill_ready`` low
=============================  =======  ===========================================================================

On the rising edge of a queue's enable, both the fetch unit and the lane set the queue's pointers to 0, and every
outstanding slot of the queue becomes stale. ``cp_ring`` grants a lane read (``rd_grant``) when no fill write and no
BIST access takes the ring in that cycle, and the read data appear on ``rd_data`` in the next cycle.

13.2 Argument store
-------------------

Each lane has one request port into the argument store. A request is granted in the cycle in which its bank is read,
and its response arrives two cycles later from the read-data pipeline register.

=============================  =======  ===========================================================================
Signal                         Dir      Meaning
=============================  =======  ===========================================================================
``arg_req_valid[l]``           in       Lane l requests a record
``arg_req_addr[l][8:0]``       in       Record index
``arg_req_queue[l]``           in       Queue within the lane (0 or 1), returned with the response
``arg_req_grant[l]``           out      Request granted; its bank is read in this cycle
``arg_rsp_valid[l]``           out      Response two cycles after the grant
``arg_rsp_queue[l]``           out      Queue within the lane
``arg_rsp_data[l][127:0]``     out      Record
``fence_dec_valid``            out      A write reaches its bank in this cycle (cycle 1 of the fence loop)
``fence_dec_id[5:0]``          out      Its fence
=============================  =======  ===========================================================================

13.3 Fence scoreboard
---------------------

The scoreboard takes one ARM per cycle, chosen round robin among the lanes.

==============================  =======  ===========================================================================
Signal                          Dir      Meaning
==============================  =======  ===========================================================================
``arm_valid[l]``                in       Lane l applies an ARM
``arm_fence[l][5:0]``           in       Fence
``arm_count[l][15:0]``          in       Count to add
``arm_grant[l]``                out      ARM applied in this cycle
``fence_released[63:0]``        out      Register loaded each cycle with ``next count <= 0`` of every fence
``fence_count[f][15:0]``        out      Counts, for FENCE_COUNT
``fence_overflow[63:0]``        out      Sticky overflow flags
``fence_overflow_clear[63:0]``  in       One-cycle pulse per flag to clear
==============================  =======  ===========================================================================

13.4 Dispatch
-------------

Each lane offers a complete descriptor to its buffer.

=============================  =======  ===========================================================================
Signal                         Dir      Meaning
=============================  =======  ===========================================================================
``desc_valid[l]``              in       Lane l offers a descriptor
``desc_ready[l]``              out      Lane l's buffer takes it in this cycle
``desc_beat0[l][255:0]``       in       Beat 0
``desc_beat1[l][143:0]``       in       Beat 1, bits 143 to 0 (the rest is zero)
``dispatch_count[31:0]``       out      Descriptors sent
=============================  =======  ===========================================================================

13.5 Registers and status
-------------------------

``cp_regs`` drives ``queue_enable[7:0]`` and ``queue_base[q][47:5]`` and reads each queue's state, error code, head
slot and fence from its lane (``queue_state[q][2:0]``, ``queue_error[q][3:0]``, ``queue_head[q][5:0]``,
``queue_fence[q][5:0]``), the fence counts and flags, ``dispatch_count``, ``fills_outstanding``, the fill-tag error
flag and ``bist_active``.

13.6 BIST
---------

``cp_mbist`` drives ``bist_hold``, ``bist_active`` (register ``bist_active_q``), one copy of it for each macro's
multiplexer (``bist_select[9:0]``: rings 0 to 7, then banks 0 and 1; registers ``bist_select_q``, set and cleared on
the same cycles as ``bist_active_q``; synthesis names each copy after its wrapper's select input,
``u_ring_qN.bist_active_reg`` and ``u_argstore.u_arg_bankN.bist_active_reg``), and for the macros a chip enable per ring and per bank, one write enable, one address and one data background bit. Each lane passes its lane-selected ring data to the comparator (``bist_line[l][255:0]``), and the lane select follows
``bist_sel_odd`` while ``bist_active`` is high. The ring data pass through the queues' line registers first, so a
macro read in cycle t reaches the comparator in cycle t+2. The argument banks' read data go to their own comparators.

.. include:: model_check.rst
