# ============================================================================
# backend_settings.tcl  Clock tree, routing and hand-off settings
# ============================================================================
# Lengths in um, times in ps. Read after settings.tcl by the stages from the
# clock tree onwards.

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------
set signal_layers          M2-M7
set clock_layers           M4-M7
set clock_wire_layer       M5
# Fill goes in after routing, where decap cells could break spacing to the
# wires, so only the plain fillers are used. A filler must match the implant
# of its neighbours, so the cells that repair turned to LVT need LVT fillers
# beside them.
set filler_masters         {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
set rcx_rules              $platform_dir/rcx_patterns.rules

# Delay cells for hold repair. The kit's list bars every xp cell, but these
# give twice a buffer's delay for its area at the fast corner.
set hold_cells             {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
set cts_buffers            {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_root_buffer        BUFx16f_ASAP7_75t_L
set cts_gate_cell          ICGx4_ASAP7_75t_R
set cts_delay_buffer       BUFx2_ASAP7_75t_L
set cts_reference_clock    core_clk
set cts_balanced_clocks    {reg_clk tck}
set cts_cluster_size       20
set cts_cluster_diameter   40
# A port-register gate whose driver lies farther than this is fed from a
# buffer of its chain within it, with at most this many delay buffers.
set cts_gate_reach         20
set cts_gate_delay_limit   12
# A macro clock pin (25 fF) driven from farther than this, or by anything
# but a buffer, gets this buffer at the pin (cts.tcl, Macro clock pins).
set cts_macro_clock_reach  10
set cts_macro_clock_buffer BUFx8_ASAP7_75t_L
# Port gates whose registers sit further than this from the mean on the
# estimate are moved along their chains; a delay buffer gives the step.
set cts_gate_threshold     15
set cts_gate_step          20.6
# Setup repair after the tree carries what global and detailed routing
# took from the worst path in runs 7 and 8 (6 to 9 ps to global route, then
# 19 ps to the routed database). Hold between registers is repaired here
# too, with the margin that run 9 kept from global route to sign-off (20 ps
# at global route left +5.7 ps at FF).
set cts_setup_margin       30
set cts_repair_tns         100
set cts_hold_margin        20

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# Capacity taken off each layer for the router's detours and pin access.
# M2 carries most pin access, and held two thirds of the detailed router's
# first-pass violations at a flat 0.25, so global routes keep off it.
set grt_adjustments        {M2 0.5 M3 0.35 M4 0.25 M5 0.25 M6 0.25 M7 0.25}
set grt_iterations         100
set grt_repair_tns         20

# Clock corrections (clock_balance.tcl). A clock pin at 119 ps at SS on
# global-route parasitics reached 123 ps at TT once routed (run 8), and the
# specification allows 60 ps at TT. At 50 ps the split took in 70 leaf
# nets of the lanes that routed within the limit. A delay buffer of the
# tree's chains gives 20.6 ps at SS.
set grt_clock_slew         60
set grt_clock_group_radius 30
# The slew round also splits every register clock net with a sink farther
# than this from its driver, and gives a lone group its own buffer beyond
# it. In run 11 the two leaf nets that missed at TT (88 and 75 ps) had
# their sinks' centroids 53 and 60 um from their buffers; routed leaf nets
# centred 30 to 50 um away stayed at or under 53 ps at TT, and those
# beyond 50 um read 43 to 88 ps.
set grt_clock_far_distance 50
# A clock gate's clock pin: run 13's fetch write gate, 48 um from its leaf
# buffer, read 106.5 ps at TT once routed.
set grt_clock_gate_far_distance 45
# A net over the slew limit at global route whose sinks form one group
# farther than this from the driver gets the far group's treatment (run 16:
# 14 registers 33 um from their BUFx12 read 99.9 ps at TT once routed).
set grt_clock_slow_lone_distance 15
set grt_clock_split_buffer BUFx8_ASAP7_75t_L
set grt_balance_step       20.6
set grt_balance_threshold  15
set grt_register_bound     55
# A round that moves the worst port register further out is undone only
# beyond this spread, 13.8 ps inside the 58.8 ps limit.
set grt_spread_margin      45

# Margins over what detailed routing took in run 8: setup 18.6 ps from
# global route to the routed database, hold at FF 12.5 ps, and slew on the
# lengthened nets up to 0.468 ns against 0.32.
set grt_setup_margin       20
set grt_hold_margin        20
set grt_test_hold_margin   20
# Added to the hold margin on the core_clk input paths of the mission
# modes. Run 10 kept +20 ps of hold at FF on fill_data and fill_tag into
# the fetch intake registers at global route and ended at -5.3 ps once
# routed: the core_clk mean arrival that the port budgets count from fell
# 19 ps at FF. The 25.3 ps lost, rounded up.
set grt_port_hold_margin   30
set grt_slew_margin        30
set grt_cap_margin         20
# The repair sessions at global route run on one thread. At twelve, the
# two builds of run 17 wrote repair databases whose bytes differed with the
# same DEF and guides (Run Record, section 2.16.1); every session before
# them, with the same full route at twelve threads, repeated byte for byte.
set grt_repair_threads     1

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
# The router's own limit of iterations. At a placement density of 0.62 its
# first iteration took 50 minutes at eight threads and left 22,851
# violations (run 7); the placement is now spread over the free area.
set drt_end_iteration      64

# ----------------------------------------------------------------------------
# Final
# ----------------------------------------------------------------------------
set final_image_width      1000
set final_fillers          $filler_masters

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------
# The flavor swaps aim at the same margins as the repair after them.
set eco_hold_margin        10
set eco_setup_margin       5
set eco_repair_tns         100
set eco_slew_margin        10
set eco_cap_margin         10
# Cells within this distance of a new or resized cell have their nets
# routed again too.
set eco_neighbour_um       1.0
# Routes of a pass in all, where each further one follows a stop with
# DRT-1231 on a net that the pass did not give the router.
set eco_route_attempts     3
# Routes that mend the markers left by the one before.
set eco_mend_rounds        2

# Flavors that the swaps may use, fastest first. SL stays out, since the
# hand-off views and the repairs read only the kit's R and L views; the
# limit is the specification's share of SLVT cells, in percent.
set eco_flavors            {L R}
set eco_slvt_limit         35
# A round swaps one cell on each failing path, and reads at most this many
# failing endpoints. Run 8's 29 setup endpoints closed in 7 rounds, and
# hold within its 10 ps margin had over 1,000 endpoints.
set eco_swap_rounds        30
set eco_swap_endpoints     1000

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
set views_mode             func
set views_library          barrow_cp
