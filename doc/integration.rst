===============================
Barrow-CP Integration Notes
===============================

Barrow-CP is handed to chip integration as one hardened block, ``barrow_cp``, in ASAP7. The GPU carries four of
these engines, one per compute front end, and every instance is the same block with the same views. The block's
behaviour is given in the Barrow-CP Command-List Chaining Engine specification, and what is seen at its ports in the
Barrow-CP Interface Specification. These notes give what the top level needs and cannot read from the views.

1. Hand-off Set
===============

``make handoff`` writes the hand-off into ``build/flow/handoff/`` from the stage that sign-off judged, so that every
file comes from one database of one run. The files are listed in the table below.

===========================  ==================================================================================
File                         Contents
===========================  ==================================================================================
``barrow_cp.gds``            Layout, standard cells kept as cell instances, SRAM macros as empty cells
``barrow_cp.v``              Scan-inserted netlist, without taps and fill
``barrow_cp_chains.txt``     Chain order, in the format of section 1.1
``barrow_cp_func.sdc``       Constraints of mission mode
``barrow_cp_shift.sdc``      Constraints of scan shift
``barrow_cp_capture.sdc``    Constraints of scan capture
``barrow_cp_bist.sdc``       Constraints of the March test at mission rate
``barrow_cp_tap.sdc``        Constraints of TAP access at mission rate
``barrow_cp.lef``            Abstract with pins on M4 and M5 and obstructions on every occupied layer
``barrow_cp_slow.lib``       Timing model at SS, 0.63 V, 100 C
``barrow_cp_typical.lib``    Timing model at TT
``barrow_cp_fast.lib``       Timing model at FF
``barrow_cp.spef``           Parasitics of the routed database
``MANIFEST.txt``             Each file with the command and stage that made it, its size and its SHA-256
===========================  ==================================================================================

The kit has one set of extraction rules, so the one SPEF serves every corner. Each Liberty model is written in a
session with one corner loaded, from constraints without ``set_driving_cell``, so that the top level's own drivers
are not counted twice. The SRAM views are characterised at the typical corner only, and every figure that includes
a macro arc is therefore an estimate. Scan patterns must be generated from the chain order file and the netlist of
one hand-off, which the manifest's checksums tie together.

1.1 Chain Order File
--------------------

The chain order is traced on the routed database of the judged stage, from each ``scan_in`` port through buffers, hold
buffers and inverters to the next scan input, and on through the ``scan_mode`` gate (section 5) to the ``scan_out``
port of the same index. The clock of every element is traced from its clock pin through buffers and clock gates to a
clock port, and every polarity is taken from the cell functions in the Liberty. The file is written only when every
chain reaches its own ``scan_out`` and agrees with the chain file of the scan stage element for element.

The file is plain ASCII with one record per line. A line that begins with ``#`` is a comment. Fields are separated
by one or more spaces, and no field contains a space. The first field names the record. The records stand in the
order of the following table, and the block from ``chain`` to ``end`` is repeated for every chain in index order.

================  =============================================  ======================================================
Record            Fields after the name                          Content
================  =============================================  ======================================================
``format``        ``chain_order`` VERSION                        Format and its version, 1 for this definition
``design``        TOP                                            Top module of the netlist (``barrow_cp``)
``database``      FILE                                           Database that was traced (``10_eco.odb``)
``shift_enable``  PORT LEVEL                                     Port and level at which every scan flop takes SI
``chains``        COUNT                                          Number of chain blocks that follow
``chain``         INDEX SCAN_IN SCAN_OUT LENGTH LOCKUPS          Opens a chain with its ports, flop and lockup counts
``flop``          POSITION CLOCK EDGE IN OUT CELL INSTANCE       One scan flop
``lockup``        ``-`` CLOCK LEVEL ``-`` ``-`` CELL INSTANCE    One lockup latch
``end``           INDEX                                          Closes the chain
================  =============================================  ======================================================

The fields of the element records are defined in the next table.

==========  ==========================================================================================================
Field       Content
==========  ==========================================================================================================
POSITION    Shift position, 0 for the flop nearest ``scan_in`` and LENGTH - 1 for the flop nearest ``scan_out``
CLOCK       Clock port behind the clock pin (``core_clk``, ``reg_clk`` or ``tck``)
EDGE        Edge of CLOCK on which the flop shifts (``rise`` or ``fall``)
LEVEL       Level of CLOCK at which the lockup latch is transparent (``high`` or ``low``)
IN          1 if the content of the flop is the complement of the bit applied at ``scan_in``, else 0
OUT         1 if ``scan_out`` shows the complement of the content of the flop, else 0
CELL        Library cell (``SDFHx1_ASAP7_75t_R``)
INSTANCE    Instance name as in the netlist, without the Verilog escape character
==========  ==========================================================================================================

Element records are listed in shift order from ``scan_in`` to ``scan_out``. A lockup record stands between the two
flops that it separates, and it takes no position and adds no shift cycle. The content of a flop is the value that it
takes from SI in shift and from D in capture. IN and OUT count every inversion on the way, including the QN output of
each scan flop, because the SDFH cells have no Q output.

In shift, the bit applied at ``scan_in`` before the k-th of LENGTH shift edges ends in position LENGTH - k. The flop
in position p is seen at ``scan_out`` after LENGTH - 1 - p shift edges, and the last position is seen before the
first edge. A reader must refuse a file whose version is not 1, whose ``chains`` count differs from the number of
chain blocks, or in which a chain block holds another number of flops or lockups than its ``chain`` record gives.

2. Clocks and Modes
===================

2.1 Clocks
----------

Three clocks enter the block. The table gives their periods in each mode.

==============  =================================  =========================  ===================================
Clock           ``func``, ``bist`` and ``tap``     ``shift`` and ``capture``  Domain
==============  =================================  =========================  ===================================
``core_clk``    1.176 ns (850 MHz)                 10 ns                      Every unit except the two below
``reg_clk``     10 ns                              10 ns                      Register port handshake
``tck``         40 ns (25 MHz)                     10 ns                      TAP
==============  =================================  =========================  ===================================

In ``func``, ``bist`` and ``tap`` the three clocks are asynchronous to one another. Every crossing between them
passes a two-flop synchronizer or is qualified by one, and the constraints bound it with ``set_max_delay`` of one
``core_clk`` period (1.176 ns) without clock latency and with no hold check. The top level may therefore drive the
three clocks from unrelated sources.

In ``shift`` and ``capture`` one tester source drives all three clock pins at 10 ns, and the block is timed with
the three clocks synchronous and in phase at its pins. The top level must deliver that source to the three pins of
each instance without skew between them, because chain 10 and the capture paths between the domains see any such
skew directly.

The block balances its three trees to about one mean insertion delay. The table gives the mean clock arrival at the
registers of each clock on the final stage of run 8, with extracted parasitics.

==============  ==========  ==========
Clock           SS (ps)     FF (ps)
==============  ==========  ==========
``core_clk``    546.8       312.9
``reg_clk``     532.8       295.9
``tck``         547.2       297.5
==============  ==========  ==========

2.2 Modes and Test Pins
-----------------------

The block is timed in five modes. The table gives the state of the test pins and of the TAP reset that the top
level must hold in each.

=============  ==============  ==============  ===========  ==========================================================
Mode           ``scan_mode``   ``scan_en``     ``trst_n``   Use
=============  ==============  ==============  ===========  ==========================================================
``func``       0               0               0            Mission use, with ``tck`` stopped
``bist``       0               0               1            March test of the macros, started over the TAP
``tap``        0               0               1            TAP access while no March test runs
``shift``      1               1               0            Scan load and unload from the tester
``capture``    1               0               0            Scan capture from the tester
=============  ==============  ==============  ===========  ==========================================================

``scan_mode`` holds the TAP group in reset, as ``trst_n`` low would, and forces the chip enable of every macro low,
so that shift and capture never write a macro and BIST cannot start during scan test. In ``shift`` and ``capture``
the tester drives every input and strobes every output of the block, and each pin has the scan-pin budget against
its own domain's clock.

In ``func``, ``bist`` and ``tap`` the ``scan_in`` pins are held at 0 for timing. ``scan_en`` is held at 0 there, so no
flop takes its scan input and a ``scan_in`` value never reaches a register. ``scan_out`` is gated by ``scan_mode``
(section 5), so it is a constant 0 there and has no budget. Runs 8 and 9 were stitched before the gate was added, and
their ``scan_out`` pins carry the last flop of each chain in every mode with the dispatch budget.

2.3 Port Budgets
----------------

The budgets are input and output delays outside the block. They count from the mean clock arrival at the block's
own registers of that clock (section 2.1), not from the clock pin, so a top level that budgets from its own clock
must add the block's insertion delay. The Liberty models carry that delay in their arcs. Every port is timed with a
``BUFx2_ASAP7_75t_R`` driver, a 10 fF load and minimum delays of 0. The table gives the maximum delays.

=======================================  ===============================  ==================  =================
Ports                                    Clock                            Functional modes    Test modes
=======================================  ===============================  ==================  =================
``fetch_*``, ``fill_*``                  ``core_clk``                     640 ps              4.5 ns
``argw_*``                               ``core_clk``                     590 ps              4.5 ns
``disp_*``                               ``core_clk``                     470 ps              4.5 ns
``reg_*``                                ``reg_clk``                      4 ns                4.5 ns
``tap_*``                                ``tck``                          18 ns               4.5 ns
``scan_in[15:0]``                        ``core_clk``                     Held at 0           4.5 ns
``scan_out[15:0]``                       ``core_clk``                     Constant 0          4.5 ns
``scan_en``                              ``core_clk``                     Held at 0           4.5 ns in shift
``rst_core_n``, ``rst_reg_n``            Own clock, to the first stage    1.176 ns            4.5 ns
``trst_n``                               ``tck``, to the TAP group        1.176 ns            Held at 0
=======================================  ===============================  ==================  =================

The functional modes are ``func``, ``bist`` and ``tap``, and the test modes are ``shift`` and ``capture``. The reset
pins are asserted at any time. Their delay to the first synchronizer stage, and the recovery of the TAP group from
``trst_n``, are bounded by one ``core_clk`` period and have no hold check.

3. Resets
=========

3.1 Domains
-----------

Each clock domain has its own active-low reset, and each reset acts on its own domain alone. The table gives how
each is applied and what it does.

==============  =============  =====================================================================================
Reset           Domain         Effect
==============  =============  =====================================================================================
``rst_core_n``  ``core_clk``   Every unit on ``core_clk`` returns to its reset state. Queues are disabled, fences
                               are zero, and the rings and argument banks keep their contents with every slot free.
                               ``fill_ready``, ``argw_ready``, ``fetch_valid`` and ``disp_valid`` are low. A BIST
                               run stops, and MBIST_STATUS reads 0.
``rst_reg_n``   ``reg_clk``    ``reg_ack`` is low, and an access in flight may or may not have been performed.
``trst_n``      ``tck``        The TAP enters Test-Logic-Reset, the instruction becomes IDCODE and the BIST run bit
                               is cleared. A BIST run stops with done low.
==============  =============  =====================================================================================

``rst_core_n`` and ``rst_reg_n`` pass a two-flop synchronizer and act synchronously, so each must be held low for at
least 4 cycles of its own clock with that clock running. A domain is in reset from the second rising edge of its
clock after the pin falls until the second rising edge after it rises. ``trst_n`` acts asynchronously on the TAP
group and needs no clock.

3.2 Sequencing
--------------

The domains may leave reset in any order, and each reset may be applied alone at any time. The neighbours of the
block must keep the rules below around a core reset, because the block cannot enforce them itself. They are the
rules of the Barrow-CP Interface Specification, sections 1.2, 2, 4 and 5, and the fixes of R4 and R10 in the
Barrow-CP Design Review.

1. L2 must discard every request of this engine that it took before or during the reset while ``rst_core_n`` is
   low, so that no fill for such a request is presented after ``rst_core_n`` rises. The reset frees every slot, and
   an old fill would otherwise meet a new request with the same tag.
2. The producer of argument writes must drain or discard every write that it issued before the reset before
   ``rst_core_n`` is released. The reset zeroes the fence counts, and an old write would release a fence that the
   new stream has armed. A write held at the port through the reset is not taken, because ``argw_ready`` is low,
   and it must be withdrawn.
3. The dispatcher must drop a beat 0 that is not followed by its beat 1 before the engine enters reset. A reset
   between the two beats cuts the descriptor without ``disp_last``, and the first beat after the reset is always
   a beat 0.
4. A transfer at one of the two ``core_clk`` edges after ``rst_core_n`` falls is accepted, but whether it takes
   effect is not defined.

``fill_ready`` and ``argw_ready`` are high again from the first cycle after the core domain leaves reset. A
register access in flight at a core reset is performed once after the reset if it had not been acknowledged, and not
again if it had (R11). After a register reset a request is taken only once ``reg_req`` has been sampled low, so a
host that held it high through the reset must lower it first. In mission use ``trst_n`` is held low with ``tck``
stopped, and BIST then cannot start. After a BIST run the engine stays stopped until a core reset, which must come
before mission use.

4. Supplies
===========

Power and ground enter on the M9 straps from bumps at 50 um pitch. The block's grid and its IR drop assume the bump
array that ``make bump_feeds`` derives for this outline from the settings ``pdn_bump_pitch`` (50 um) and
``pdn_bump_pad`` (16 um). The array has 5 columns and 3 rows centred on the die, with VDD and VSS alternating in a
checkerboard. The table gives the bump centres in block coordinates (origin at the lower-left corner of the die).

===============  ===========  ===========  ===========  ===========  ===========
Row y (um)       x 32.651     x 82.651     x 132.651    x 182.651    x 232.651
===============  ===========  ===========  ===========  ===========  ===========
138.425          VDD          VSS          VDD          VSS          VDD
88.425           VSS          VDD          VSS          VDD          VSS
38.425           VDD          VSS          VDD          VSS          VDD
===============  ===========  ===========  ===========  ===========  ===========

Each bump feeds its net at three points along every M9 strap of that net under its pad, which gives 36 feed points
for VDD and 36 for VSS. The chip's bump grid must therefore fall on these centres, with VDD on the corner bumps of
each instance. A grid that falls elsewhere on the block needs the feed points and the IR check redone for its
positions.

The specification allows 3% static drop per rail at 1.25 times the workload's power, with 3 mW per macro. Drop is
linear in current, so the sign-off check (``ir``) holds the drop at the workload's own power to 2.4%. On the ECO
stage of run 13, the release run, the workload's power was 53.9 mW at TT, 36.2 mW of it in the macros, and the
worst drop was 1.63% (11.4 mV) with ideal supplies at the feed points. Scaled to 1.25 times that power, which was not
run separately, the drop is 2.04% (14.2 mV). The drops of the levels add, so the package and the chip's supply up to the bumps
must fit in what remains of the chip's own limit.

5. Scan Test
============

Scan test runs with ``scan_mode`` at 1 and ``trst_n`` at 0 throughout, and all three clocks driven from one tester
source at up to 100 MHz. ``scan_en`` at 1 shifts the 16 chains from ``scan_in[15:0]`` to ``scan_out[15:0]``, and at
0 captures. The TAP group (11 flops) is the only logic outside the chains.

The last flop of each chain drives its ``scan_out`` pin through a two-input AND with ``scan_mode``
(``scan_out_gate0`` to ``scan_out_gate15``) and a port buffer. The pins are therefore held at 0 whenever
``scan_mode`` is 0 and need no output budget in ``func``, ``bist`` and ``tap``. Runs 8 and 9 were stitched before the
gate was added.

In run 13, the release run, as in run 8, the chains hold 738 or 739 flops each. Chain 10 passes from ``core_clk`` to ``reg_clk`` and to ``tck``
through two lockup latches, and every other chain is on ``core_clk``. The scan flops have an inverting output, so
the chain order file gives for each element whether its value arrives inverted from the scan input and leaves
inverted to the scan output. A shift simulation on the ECO netlist of run 13 passes every chain in 803 cycles at
10 ns.

6. Memory BIST Through the TAP
==============================

The BIST controller tests all ten macros with March C- at the ``core_clk`` rate. It is started and read through the
TAP, with ``rst_core_n`` high, ``core_clk`` running at 850 MHz, ``scan_mode`` and ``scan_en`` at 0, ``trst_n`` high
and ``tck`` at up to 25 MHz. The register port stays in service during a run. A run destroys the ring and argument
contents.

6.1 TAP Registers
-----------------

The instruction register is 4 bits long, and Capture-IR loads 0001. Data shift least significant bit first, on
``tap_tdi`` at the rising edge of ``tck``, and ``tap_tdo`` changes on the falling edge. Every code not listed
selects BYPASS. The table gives the instructions.

================  ======  ==========  ============================================================================
Instruction       Code    DR length   Data register
================  ======  ==========  ============================================================================
IDCODE            0001    32          0x1B0C0001, selected after Test-Logic-Reset
MBIST_CTRL        1000    1           Bit 0 is the run bit. Capture-DR loads its current value, and the
                                      falling edge of ``tck`` in Update-DR sets it from the shifted bit.
MBIST_STATUS      1001    11          Bit 0 is done, and bits 10 to 1 are the fail bits of macros 9 to 0
                                      (section 6.4). The fail bits read 0 while done is 0.
BYPASS            1111    1           Captures 0
================  ======  ==========  ============================================================================

From Run-Test/Idle an instruction scan takes 10 ``tck`` cycles, with ``tap_tms`` at 1, 1, 0 and 0, then 0, 0, 0
and 1 while the four code bits are shifted, then 1 and 0. A data scan of n bits takes n + 5 cycles, with
``tap_tms`` at 1, 0 and 0, then 0 for n - 1 bits and 1 for the last, then 1 and 0. Both end in Run-Test/Idle.

6.2 Sequence
------------

The tester drives a run in the steps below. They are the steps that the testbench's BIST case drives, on RTL and in
the gate-level runs on the final netlist.

1. Reset the TAP. Raise ``trst_n`` with ``tck`` running, clock five cycles with ``tap_tms`` at 1, and then one
   with ``tap_tms`` at 0 to reach Run-Test/Idle. Either ``trst_n`` low or the five cycles alone reset the TAP, and
   the testbench applies both. The run bit is then 0, and IDCODE is selected.
2. Read IDCODE with a 32-bit data scan, without an instruction scan. It must read 0x1B0C0001.
3. Load MBIST_CTRL (shift 0, 0, 0, 1) and shift a 0 into its 1-bit register, so that the controller sees the run
   bit low and is armed.
4. Load MBIST_CTRL again and shift a 1. ``tap_tdo`` returns the previous run bit, 0. The run bit is set on the
   falling edge of ``tck`` in Update-DR, and the run starts, even if ``tck`` then stops at 0.
5. Wait in Run-Test/Idle for at least 100 ``tck`` cycles (4 us at 25 MHz), as section 6.3 derives.
6. Load MBIST_STATUS (shift 1, 0, 0, 1) and shift 11 bits out with ``tap_tdi`` at 0. The first bit out is done. If
   done is 0, repeat this step.
7. Read the fail bits, the next ten bits out, for macros 0 to 9. All 0 means that every macro passed. A further read
   returns the same 11 bits.

A new run starts again at step 3. A core reset must follow the last run before mission use. The run bit may be
cleared first through MBIST_CTRL or left at 1, because the controller after a core reset, like after done, is armed
only once it has seen the run bit low. The testbench's BIST case leaves it at 1 through the core reset and then
runs mission traffic, and its BIST fault case also holds the bit at 1 for 5,000 cycles after done to show that no
run restarts.

The testbench polls step 6 without the wait of step 5. It also checks, between steps 4 and 6, that ``fill_ready``
and ``argw_ready`` fall and that ENGINE_STATUS bit 8 (BIST active) reads 1 over the register port, which a tester
need not do.

6.3 Run Time
------------

A run waits for every outstanding fill before it takes the macros. After a core reset none is outstanding, and the
run then takes the ``core_clk`` cycles of the table below from the falling edge of ``tck`` in the Update-DR that sets
the run bit.

===============================================  ===========  =================================================
Phase                                            Cycles       Source
===============================================  ===========  =================================================
Run bit synchronizer into ``core_clk``           2            Two flops
Start and drain with no fill outstanding         2            One cycle each
First pass, even rings and both banks            2,560        256 + 4 x 512 + 256 over 256 addresses
Second pass, odd rings                           640          64 + 4 x 128 + 64 over 64 addresses
Flush of the compare pipeline, then done         4
Total                                            3,208        3.77 us at 850 MHz
===============================================  ===========  =================================================

Done then passes a two-flop synchronizer into ``tck``, which takes two rising edges of ``tck``, and the next
Capture-DR of MBIST_STATUS takes it. At the stated rates the run lasts 94.3 ``tck`` cycles, so done reaches the TAP
about 97 ``tck`` cycles after the Update-DR, and a wait of 100 cycles leaves margin for the phase between the clocks.
At a slower ``core_clk`` the wait grows in proportion to its period. With fills outstanding the
drain lasts until L2 has returned them all.

6.4 Status Bit Map
------------------

Bit 0 of MBIST_STATUS is done, and bit m + 1 is the fail bit of macro m. The table gives each bit's macro, its
instance in the scan-inserted netlist, its BIST pass, and its place in the floorplan of run 8 as the lower-left
corner of the macro (origin at the lower-left corner of the die) and its orientation. The rings are
``fakeram7_64x256`` macros and the banks ``fakeram_256x128``.

=====  =====  ====================================  ====  ====================  ======  ========================
Bit    Macro  Instance                              Pass  Corner (um)           Orient  Region
=====  =====  ====================================  ====  ====================  ======  ========================
1      0      ``u_ring_q0.u_sram``                  1     (2.160, 127.728)      MY      North row, west
2      1      ``u_ring_q1.u_sram``                  2     (49.410, 127.728)     R0      North row, west
3      2      ``u_ring_q2.u_sram``                  1     (118.638, 127.728)    MY      North row, centre east
4      3      ``u_ring_q3.u_sram``                  2     (165.888, 127.728)    R0      North row, centre east
5      4      ``u_ring_q4.u_sram``                  1     (2.160, 2.184)        R180    South row, west
6      5      ``u_ring_q5.u_sram``                  2     (49.410, 2.184)       MX      South row, west
7      6      ``u_ring_q6.u_sram``                  1     (118.638, 2.184)      R180    South row, centre east
8      7      ``u_ring_q7.u_sram``                  2     (165.888, 2.184)      MX      South row, centre east
9      8      ``u_argstore.u_arg_bank0.u_sram``     1     (215.622, 90.480)     MY      North-east
10     9      ``u_argstore.u_arg_bank1.u_sram``     1     (246.294, 90.480)     R0      North-east
=====  =====  ====================================  ====  ====================  ======  ========================

Macros 0 to 7 are the staging rings of queues 0 to 7, and 8 and 9 are argument banks 0 and 1. The floorplan script
places the ring pairs of lanes 0 and 1 on the north edge and those of lanes 2 and 3 on the south edge, in the order
of the settings ``fp_north_pairs`` and ``fp_south_pairs``, and the bank pair of ``fp_bank_pair`` at the north-east
corner.

6.5 Failing Macro
-----------------

A macro that miscompares in any read of the March sequence shows done at 1 and its own fail bit at 1. The bit is set
at the first miscompare and stays set until the next run starts, so the result names the macro but not the address
or the data bit. The two rings of one lane share a comparator, but they are tested in different passes, so a fault
in one ring never sets the bit of its partner.

The testbench's BIST fault case covers this with SRAM models whose read data have one bit stuck at 1 in the macros
that ``+ram_fault`` names (bit 141 of a ring word, bit 77 of a bank word), and it requires exactly those fail bits to
be set. Each model finds its macro number from its instance name, which the flattened netlist keeps. Sign-off runs the
case with macro 2 (``u_ring_q2.u_sram``, status bit 3) alone faulty, on RTL and on both netlists, so the final netlist
must show that macro's fail bit and no other. An even ring is chosen because the first pass tests the even rings only
at the addresses below 64, so a fault in the ring-range compare leaves an even ring untested, and with macro 5 alone a
mutant of that compare survived. Up to run 8, sign-off ran the case with macros 2, 5 and 9 faulty together. Each
single macro, 0 to 9 in turn, was also run on RTL and on the final netlist of run 8 from the four starts that sign-off
uses, and every run showed exactly the fail bit of its macro.

6.6 Stopping and Resets During a Run
------------------------------------

A run stops on any of the events in the table below, which also names the testbench case that covers each.

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - Event during a run
     - Result
     - Covered by
   * - Run bit cleared through MBIST_CTRL
     - The test stops with done low. ``fill_ready`` and ``argw_ready`` stay low until a core reset.
     - BIST case
   * - ``trst_n`` low
     - The run bit is cleared asynchronously, and the test stops with done low as above. The run flop belongs to
       the asynchronous TAP group, so a ``trst_n`` held low in mission use can never start a run (R5).
     - BIST case
   * - Test-Logic-Reset reached with ``tap_tms``
     - The run bit is cleared at the next rising edge of ``tck``, with the effect of ``trst_n``.
     - Not simulated
   * - ``scan_mode`` high
     - The TAP is held in Test-Logic-Reset, with the effect of ``trst_n``. The TAP budget therefore applies only in
       ``func``, ``bist`` and ``tap`` (R6).
     - BIST fault case, as a start that is refused
   * - Core reset
     - The run stops, and MBIST_STATUS reads 0 until a new run. A run bit left at 1 does not restart it, because
       the controller is armed only once it has seen the bit low (R14). Mission operation resumes.
     - BIST case

The R items are those of the Barrow-CP Design Review, section 1. The run bit drives the ``core_clk`` synchronizer
straight from its flop, so a change of TAP state can neither start nor stop a run through a glitch (R13). A
``tap_tms`` sequence through Test-Logic-Reset, such as five cycles at 1, does clear the run bit, so it must not be
used to recover the TAP while a run is under way.

A run bit cleared while the controller still waits for outstanding fills also stops the run with done low, once the
fills are in.

7. Four Engines
===============

The four engines of the GPU are four instances of this block, each with its own clocks, resets, TAP and scan pins,
and they share no logic. Each instance must sit on the chip's bump grid as section 4 gives. On the ECO stage of
run 13 one engine drew 53.9 mW at TT on the sustained workload, so four draw about 215 mW, and one idle engine drew
1.201 mW of standard-cell power. Every instance returns the same IDCODE, 0x1B0C0001, whose manufacturer field is 0,
so the chip's TAP network must tell the engines apart by their position in it. The four BIST runs are independent
and may overlap. Each instance has its own 16 chains of the lengths in section 5, and the chain order file and the
netlist apply to every instance alike.

Power and static drop in scan test and BIST were measured by ``make test_power`` on the ECO stage of run 13, the
release run. The activity comes from simulations of the final netlist: 64 shift cycles at 10 ns once every chain is
full, the capture cycle that follows them, and the first pass of a BIST run at 850 MHz, in which the four even rings
and both argument banks run together. Power is taken at TT (0.7 V) with extracted parasitics, the corner at which
sign-off judges the workload's power, and the drop is solved on the routed grid from the feed points of section 4.
The table gives the figures of one engine in mW, with the macros at the power of their Liberty views.

====================  ======  ========  =========  =======  ======  ======  ======  ===============  ===============
Window                Cycles  Internal  Switching  Leakage  Cells   Macros  Total   VDD drop (mV)    VSS drop (mV)
====================  ======  ========  =========  =======  ======  ======  ======  ===============  ===============
Shift, 100 MHz        64      4.003     3.463      0.016    7.482   3.985   11.467  1.88 (0.27%)     1.87 (0.27%)
Capture, 100 MHz      1       1.918     1.510      0.021    3.448   1.294   4.742   1.26 (0.18%)     1.04 (0.15%)
BIST pass 1, 850 MHz  2,560   6.978     2.524      0.023    9.525   8.239   17.764  7.07 (1.01%)     6.20 (0.89%)
====================  ======  ========  =========  =======  ======  ======  ======  ===============  ===============

Internal, switching and leakage power are those of the standard cells. The macro figures are estimates, because the
SRAM views are typical only. ``scan_mode`` holds every chip enable low, and no macro is active in shift or capture.
The Liberty power of a macro counts every clock edge, enabled or not, however, and in shift ``scan_en`` opens every
clock gate, which runs all ten macro clocks. In the first BIST pass the banks are enabled in every cycle and the even
rings in a quarter of the cycles, at the addresses below 64. With the specification's 3 mW for each of these six
macros, and the Liberty power for the four odd rings, the pass draws 28.08 mW (18.55 mW in the macros), and the worst
drop is 8.71 mV (1.24%) on VDD and 10.60 mV (1.51%) on VSS.

Every drop is well inside the specification's 3% per rail. That limit is stated at 1.25 times the workload's power
(67.4 mW), and the largest test power here is about half of the workload's own 53.9 mW. The percentages are of the
0.7 V at TT, and against the 0.63 V of the slow corner the largest drop is 1.68%. Four engines in BIST at once draw
four times one engine's power from the chip's supply, while the drop inside each instance, which is fed from its own
bumps, is the one given here.

8. Status
=========

The block is signed off: release 1.0.1 is run 18, build A, of the Barrow-CP Run Record (section 2.17), a clean
rebuild of the frozen RTL from an empty build folder, whose sign-off of the ECO stage gives SIGNOFF PASS with an empty
``signoff/pending``; release 1.0 was run 13 (section 2.12), which its own commit did not rebuild. The README gives
each target of the specification with its measured figure. In run 18 setup and hold are met at every port in every
mode at SS, TT and FF (worst setup slack +5.3 ps, worst hold slack +2.7 ps), every port register lies within
58.8 ps of its clock's mean in every mode and corner, and every clock sink pin sees at most 59.0 ps of slew at TT
(registers; clock gates 28.7 ps, macros 26.5 ps), so the port budgets of section 2.3 hold as written. The figures of
sections 4 to 7 that name run 13 were measured on release 1.0's layout and were not measured again on run 18's;
run 18's workload power at TT is 54.0 mW (sign-off ``power``), against 53.9 mW in run 13. ``scan_out`` is held at
0 by ``scan_mode`` outside shift and capture (section 5).
