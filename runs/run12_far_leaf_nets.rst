2.11 Far leaf nets and release run
----------------------------------

Run 12 is the frozen RTL of commit 2ec433d built from an empty build folder at twelve flow threads by one
``make signoff FLOW_THREADS=12 SIGNOFF_RECORD=1``, started at commit 52d7a5e. The change of commit 8434956 to the
global-route scripts was committed while placement ran, before the run reached global route. Global route was
stopped once in its repair session (see below); the change of commit 48434e4 was committed and ``make signoff`` was
started again on the same build folder, which made global route again from its first clock round and every later
stage. Every stage's inputs therefore have the content of commit 48434e4; later commits change only records,
documents and tests. Synthesis, floorplan, placement, scan and the tree gave the same netlist, placement and tree
reports as run 11 (the placed DEF is identical).

Changes against run 11, each from a miss of run 11:

- The slew round at global route also takes every register clock net with a sink over 50 um from its driver
  (``grt_clock_far_distance``), whatever slew it reads there. In run 11 the two leaf nets that missed at TT (88
  and 75 ps on ``fetch_addr`` registers) had their sinks centred 53 and 60 um from their H-tree buffers; the slew
  round had read both under 60 ps at SS, but after hold repair the last global route detoured them to about
  100 um (57 and 83 ps at SS), and the router kept that path.
- A buffer that drives a lone far group of sinks moves to the group's centroid, and its input net takes the long
  wire; a gate that drives one still gets a buffer below it. A lone group is now measured from its centroid.
- The last global route lists every register clock pin over 60 ps at either corner (``grt_clock_slew.txt``).
- ``make idle_gates_cases`` (in CI): every clock gate closed in the bench's idle window, on the RTL and on the
  surviving busy mutant (section 2.11.5).

.. code-block:: text

   synthesis   61,553 cells, 9,039.1 um2, 1.1 min
   placement   same placed DEF as run 11, 17.8 min
   scan        16 chains of 738 or 739 flops, 2 lockup latches, 14 s
   tree        setup WNS +22.0 ps, 70,117 cells, 10,280.2 um2, hold buffers 5,360 (5.25%), 7.9 min

2.11.1 Global route
-------------------

The first try hung a new buffer below the leaf buffer of each lone far group. Three argument-write port registers
under one of them (``clknet_4_13__leaf_core_clk_regs``, 57 um from its buffer) then came 70.2 ps after the
core_clk mean at SS on the slew round's global route (limit 58.8 ps). The gate-only round after it cannot move
single registers, so global route was stopped in its repair session and the driver is now moved instead. In the
second try the two clock rounds moved eight drivers to their lone groups (the leaf of run 11's 75 ps miss among
them). The slew round found 15 clock nets over 60 ps at SS and 16 with a sink over 50 um; it moved seven more
drivers (the leaf of run 11's 88 ps miss among them), gave one ring's clock gate a buffer below it, and buffered
the far groups of seven other nets beside their drivers.

Port-register arrival against the core_clk mean, ``l2_in`` (fetch intake and fill write gates), min and max in ps,
and port registers over 58.8 ps in all core_clk interfaces, each on the global route of the session that measured
it:

.. code-block:: text

   measured after            SS              FF              registers over 58.8 ps
   tree                      -12.1 .. +80.3  -7.1 .. +69.6   436
   round 1                   -13.3 .. +23.1  -10.2 .. +28.8  0
   round 2                   -9.5 .. +29.5   -6.3 .. +41.7   0
   slew round                -19.8 .. +13.8  -10.4 .. +16.7  0
   gate round (repair)       -9.4 .. +10.9   -6.8 .. +26.6   0
   last global route         -9.5 .. +10.9   -6.9 .. +26.6   0

The tree stage's reports equal run 11's, but its first global route read the fetch intake registers up to 80.3 ps
after the mean at SS (run 11: 58.1 ps); the first clock round moved their gate back. The cause of that difference
was not looked into.

.. code-block:: text

   last global route   setup WNS +1.6 ps at SS (run 11: -15.8 ps), hold WNS +36.5 ps at SS, -2.5 ps at FF
                       (run 11: -10.0 ps), no overflow, 1,094 mm of global route
                       72,858 cells, 10,623.6 um2, 4.2% LVT, hold buffers 7,291 (6.93%)
                       47 register clock pins over 60 ps at SS on global-route parasitics: the eight ring
                       macros' clock pins and two argument banks' (79 to 149 ps), and leaf nets of the fence
                       registers (12 pins, up to 67.2 ps), of fetch queue 0 (12, up to 65.9 ps) and of argument
                       bank 1's data registers (14)

2.11.2 Detailed route and final stage
-------------------------------------

.. code-block:: text

   router violations by iteration   21,842 (run 11: 21,925), 2,180, 1,105, 17, 2, then 1 to the 64th
   routed                           937.9 mm of wire, 869,193 vias, 60.2 min
   left                             1 violation: M2 spacing between a wire of
                                    g_lane[3].u_lane.u_queue1.read_data[142] and the macro u_ring_q7.u_sram
   final stage                      setup WNS -7.0 ps at SS (TNS -12.6 ps), hold WNS +27.8 ps at SS, -6.0 ps at FF
                                    (one endpoint under the flow's constraints: u_ring_q0.bist_active_reg into
                                    its ring macro); 72,853 cells, 10,622.0 um2, 4.2% LVT, hold buffers 7,291 (6.94%)

On the final stage's own extraction, the register clock pins see at most 54.3 ps at TT (argument bank 1's data
registers and the fence registers' leaf net), against 87.9 ps in run 11 on the same extraction, and every port
register lies within 58.8 ps of the core_clk mean at SS and FF (``l2_out`` up to +50.6 ps at SS). The clock pin
of the fetch write gate ``u_fetch.u_gate_write.u_icg`` sees 94.9 ps (run 11: 59.6 ps). The sign-off's slew item
counted 11,828 clock pins in run 11, the 11,826 flip-flops and 2 lockup latches, so clock-gate pins are not judged
by it; this gate's slew is listed here as a weakness and was not repaired.

2.11.3 ECO
----------

The shift pass found hold at FF short by 6.0 ps on five endpoints under the ``shift`` constraints, among them the
one of the final stage (``u_ring_q0.bist_active_reg`` into its ring macro, whose clock pin saw 84 ps of slew at SS
at global route). No cell on those paths has a slower flavor twin, so it inserted seven hold buffers and routed 209
nets again (the changed nets and those of 113 cells beside the new ones). Each such route works through the whole
die, as in run 10. The first stopped in its third iteration after 37 minutes with DRT-1231 on two register pins
(``u_regs.base_q[87]_reg/SE`` and ``g_lane[0].u_lane.desc_record_q[110]_reg/SI``), which the retry did not
parse: it read only the pin-access wording of that error. With the retry reading both wordings (commit c9c0759),
the first route stopped in the same place on the same two pins, the second, with those cells' nets routed again,
stopped in its second iteration on ``u_fence.g_fence[62].count_q[6]_reg/D``, and the third was stopped by hand
after about two hours of ECO routing in all. ``make signoff ECO_REROUTE=0`` then finished the run: every pass swaps
flavors and routes nothing. Why a pin loses its access point in a later iteration of an ECO route was not found.

.. code-block:: text

   shift pass   no swap found, hold -6.0 ps at FF left; the database passes on unchanged
   bist pass    nothing to repair
   flow pass    5 cells to LVT, setup -7.0 -> +6.2 ps at SS, hold at FF -6.0 ps left (one endpoint)

2.11.4 Sign-off of the ECO stage
--------------------------------

``make signoff FLOW_THREADS=12 SIGNOFF_RECORD=1 ECO_REROUTE=0`` judged the ECO stage: SIGNOFF OPEN, 27 checks
passed, ``slack`` and ``routing`` open, nothing failed. ``clocks`` passes for the first time (55 of 55 items): the
register clock pins see at most 54.3 ps at TT (``u_argstore.bank1_data_q[101]_reg/CLK``, 0 of 11,828 over 60 ps;
run 11: 87.9 ps, 23 over), and every port register lies within 58.8 ps of its clock's mean in every mode and corner
(worst +50.6 ps, ``u_reset_core.rst_q_reg`` at SS). The clocks row was taken off the pending list before the run,
on the final stage's own measure (section 2.11.2).

.. code-block:: text

   mode              setup SS   setup TT   setup FF   hold SS   hold TT   hold FF
   func              +5.1       +166.0     +247.9     +27.8     +12.6     -6.0 (1 endpoint)
   shift, capture    +3698      +4289      +4582      +27.8     +12.6     -6.0 (1 endpoint)
   bist              +6.2       +166.0     +247.9     +29.8     +23.6     +12.0
   tap               +5.1       +166.0     +247.9     +29.8     +23.6     +12.0

Setup TNS is 0 in every mode; hold TNS is -6.0 ps in ``func``, ``shift`` and ``capture`` at FF, on the scan path
``u_ring_q7.bist_active_reg/QN`` into ``u_ring_q6.bist_active_reg/SI``. The flow's own constraints read the miss
on ``u_ring_q0.bist_active_reg`` into its ring macro; both lie in the ring macros' clock subtrees, whose clock
pins saw 79 to 149 ps at SS at global route. ``routing`` is open on the one M2 spacing of section 2.11.2.

.. code-block:: text

   electrical, sdc, constrained    pass (31, 54, 40 items), exceptions 3 of 3
   drc, lvs                        pass; 937.9 mm of wire, 869,193 vias
   ir, power                       1.63% (11.4 mV) at 53.8 mW
   cells                           72,853 placed, 10,622.0 um2, 4.2% LVT, no SLVT, 7,291 hold buffers (6.94%)
   mutants                         pass (96.7%, 100% in control logic); one survivor (a lane's busy term with
                                   line_valid_q stuck at 1), which make idle_gates_cases catches
   own scripts                     check_chains_routed (16 chains of 738 or 739 flops, 2 lockups),
                                   check_cells, check_outline, shift_sim_final (16 chains, 803 cycles),
                                   fourstate_final, idle_power and handoff pass

``idle_power`` on the ECO netlist with its extracted parasitics: idle share 6.8% of the workload's standard-cell
power (1.197 mW against 17.619 mW at TT), 98.3% of flops behind a clock gate (11,623 of 11,826). The ``make
signoff`` target ends with status 2, since one of its eight items, the sign-off command, did not pass.

2.11.5 Idle clock gates
-----------------------

``make idle_gates_cases`` builds the sign-off bench inside a wrapper that counts the edges of every clock gate's
output in the idle window of ``+test=idle``. On the RTL all 135 gates, the four lane gates among them, stay
closed from 4,013 to 10,013 ns; the surviving mutant (lane 2's queue 0 with ``line_valid_q`` stuck at 1 in its
busy term), a copy with lane 0's and the register port's gates held open, and a window past the run's end each
fail, naming the open gates. It takes about 68 s on three cores. The sign-off's mutants check does not see this
test, since its bench may not look inside the design, and the survivor stays listed there.

2.11.6 Stage times
------------------

Twelve flow threads, from an empty build folder:

.. code-block:: text

   synthesis 1.1 min, floorplan and grid 0.2, placement 17.8, scan 0.2, tree 7.9
   global route 55.4 (clock rounds 4.6, 4.4, slew round 4.6, gate round 4.4, repair 31.6, test modes 3.4,
                flow 2.3), after a stopped first try of 27 min
   detailed route 60.2, final 3.2
   ECO with routing: about 2 h 10 min in three launches, none finished (section 2.11.3)
   ECO swaps only 4.5 (three passes), GDS and views 3.5
   sign-off 35, with the own scripts beside it (handoff 16, idle_power 8)
   total about 3 h 10 min without the stopped tries; about 5 h 50 min with them
