===============================
Barrow-CP Integration Notes
===============================

Barrow-CP is handed to chip integration as one hardened block, ``barrow_cp``, with the views listed below. The
block's behaviour is given in the Barrow-CP Command-List Chaining Engine specification, and what is seen at its ports
in the Barrow-CP Interface Specification. These notes cover what the top level needs beyond them.

1. Hand-off Views
=================

``make views`` writes the views into ``build/flow/views/`` from the hand-off database, and ``make
check_chains_routed`` adds the chain order. The table lists them.

=========================  ===================================================================================
File                       Contents
=========================  ===================================================================================
``barrow_cp.gds``          Layout, standard cells kept as cell instances, SRAM macros as empty cells
``barrow_cp.lef``          Abstract with pins on M4 and M5 and obstructions on every occupied layer
``barrow_cp.v``            Scan-inserted netlist, without taps and fill
``barrow_cp.spef``         Parasitics extracted from the routed database
``barrow_cp.sdc``          Mission-mode constraints as the block was timed
``barrow_cp_slow.lib``     Timing model at SS, 0.63 V, 100 C
``barrow_cp_typical.lib``  Timing model at TT
``barrow_cp_fast.lib``     Timing model at FF
``scan_chains.txt``        Chain order, one line per element in shift order
=========================  ===================================================================================

Each Liberty model is written in a session with one corner loaded, and from constraints without
``set_driving_cell``, so that the top level's own drivers are not counted twice. The SRAM views are characterised at
the typical corner only, so every figure that includes a macro arc is an estimate.

The constraints for every mode are in ``constraints/``: ``barrow_cp_func.sdc``, ``barrow_cp_shift.sdc``,
``barrow_cp_capture.sdc``, ``barrow_cp_bist.sdc`` and ``barrow_cp_tap.sdc``. The port budgets count from the mean
clock arrival at the block's registers, so a top level that reads them needs the block's clock tree in place.

2. Clocks, Resets and Supplies
==============================

``core_clk`` (850 MHz), ``reg_clk`` (100 MHz) and ``tck`` (25 MHz) are asynchronous to one another in mission use.
The block balances all three trees to one mean insertion delay, about 570 ps at SS, so that scan capture from one
tester source needs no further balancing at the top. Each reset pin is synchronized inside the block, except
``trst_n``, which resets the TAP group asynchronously. Hold ``trst_n`` low with ``tck`` stopped in mission use.

Power and ground enter on M9 straps from bumps at 50 um pitch, VDD and VSS alternating. The block's sign-off
assumes the bump positions that ``make bump_feeds`` writes for its outline.

3. Scan Test
============

Scan test runs with ``scan_mode`` at 1 and ``trst_n`` at 0 throughout, and all three clocks driven from one tester
source at up to 100 MHz. ``scan_en`` at 1 shifts the 16 chains from ``scan_in[15:0]`` to ``scan_out[15:0]``, and at
0 captures. ``scan_mode`` holds the SRAM chip enables low, so the macros keep their contents during shift, and holds
the TAP in reset. The TAP group (11 flops) is the only logic outside the chains.

The chains hold 737 or 738 flops each. Chain 10 crosses from ``core_clk`` to ``reg_clk`` and to ``tck`` through two
lockup latches, and every other chain is on ``core_clk``. The scan flops have an inverting output, so the chain order
file gives for each element whether its value arrives inverted from the scan input and leaves inverted to the scan
output. The patterns must be generated from the chain order file and the netlist of the same build.

4. Memory BIST Through the TAP
==============================

The BIST controller tests all ten macros with March C- at the ``core_clk`` rate. It is started and read through the
TAP, with ``rst_core_n`` high, ``core_clk`` running and ``scan_mode`` at 0. The steps are as follows.

1. Raise ``trst_n``, or clock five ``tck`` cycles with ``tap_tms`` at 1, so the TAP is in Test-Logic-Reset with the
   run bit clear. Move to Run-Test/Idle.
2. Load the instruction MBIST_CTRL (1000) and shift a 1 into its data register. The run bit is set at Update-DR.
3. Wait for the run. It takes about 3,200 ``core_clk`` cycles, or about 4 us, after the run bit is synchronized, and
   longer if fills are outstanding when it starts.
4. Load MBIST_STATUS (1001) and shift out its 11 bits, least significant first. Bit 0 is done, and bits 1 to 10
   are the fail bits of macros 0 to 9 (the rings of queues 0 to 7, then argument banks 0 and 1). Repeat until done
   is 1.
5. Clear the run bit through MBIST_CTRL before any later run. The engine stays stopped until the next core reset.

A run destroys the ring and argument contents. Clearing the run bit during a run stops the test with done low.

5. Status
=========

The block is not signed off. The README gives each target of the specification with its measured figure and run,
and ``signoff/pending`` lists every open sign-off item with its figure.
