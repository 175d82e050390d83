# ============================================================================
# settings.tcl  Flow settings by stage
# ============================================================================
# Lengths in um, times in ps. Read by the Yosys and OpenROAD scripts alike.

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------
set platform_dir     $::env(FLOW_HOME)/platforms/asap7
set site             asap7sc7p5t
set base_vt          R
set repair_vts       {R L}
# The router could not reach the pins of these gates without breaking the
# M2 end-of-line rules between them. After its second iteration in run 9
# they kept 0.15 to 0.95 markers per instance, against 0.017 for a scan flop.
set pin_access_cells {AO221x1_* AO32x1_* AO33x2_* OA222x2_* OA33x2_*}
set dont_use         [concat {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_*} $pin_access_cells]
set macro_masters    {fakeram7_64x256 fakeram_256x128}
set tap_cell         TAPCELL_ASAP7_75t_R
set tie_lo           {TIELOx1_ASAP7_75t_R L}
set tie_hi           {TIEHIx1_ASAP7_75t_R H}
set port_buffer      BUFx2_ASAP7_75t_R
set threads          8

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
set synth_period        1176
set synth_flop          DFFHQNx1_ASAP7_75t_R
set synth_scan_flop     SDFHx1_ASAP7_75t_R
set synth_async_flop    DFFASRHQNx1_ASAP7_75t_R
set synth_scan_enable   scan_en
set synth_driver        BUFx2_ASAP7_75t_R
set synth_load          3.9

# Cells left to the later stages or without a scan twin. DFFHQx4 has Q but
# no scan equivalent, and the x1p and xp cells crowd the pins.
set synth_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_* DFFLQx4_* DFFLQN* DHL* DLL*
    SDF* ICG*
}
lappend synth_dont_use {*}$pin_access_cells

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set fp_utilization      0.54
# The outline fixed at RTL freeze (SPEC 12.1): the die that the rule above
# gave on the frozen netlist. A netlist changed after the freeze keeps it,
# so that the die stays within its goal; the rule then only reports.
# Empty computes the outline from the netlist's area instead.
set fp_die_size         {265.302 176.850}
set fp_aspect           1.5
set fp_core_margin      2.16
set fp_ring_channel     14.0
set fp_bank_channel     14.0
set fp_intake_gap       36.0
set fp_macro_halo       2.0
set fp_narrow_strip     5.0
set fp_tap_distance     25
set fp_pin_pitch        0.192
set fp_tie_separation   2.0
set fp_pin_layer_ns     M5
set fp_pin_layer_ew     M4

# Ring pairs by lane, west macro first. The west macro is mirrored so that
# both macros face their pins into the channel.
set fp_north_pairs      {{u_ring_q0 u_ring_q1} {u_ring_q2 u_ring_q3}}
set fp_south_pairs      {{u_ring_q4 u_ring_q5} {u_ring_q6 u_ring_q7}}
set fp_bank_pair        {u_arg_bank0 u_arg_bank1}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set pdn_rail_width      0.018
set pdn_m5              {width 0.12  spacing 0.072 pitch 5.4   offset 0.300}
set pdn_m6              {width 0.288 spacing 0.096 pitch 5.4   offset 0.513}
set pdn_m7              {width 0.544 spacing 0.544 pitch 10.8  offset 1.0}
set pdn_m8              {width 1.6   spacing 1.6   pitch 10.8  offset 2.0}
set pdn_m9              {width 1.6   spacing 1.6   pitch 10.8  offset 2.0}
# The M1 and M2 rails overlap along their whole length, and a default
# connection fills the overlap with cuts (2.8 million V1 in run 9) that
# every detailed-route window loads. One cut each 0.54 um keeps the rails
# in parallel, and took a tenth off the router's first iteration.
set pdn_cut_pitch_m1_m2 0.54
set pdn_cut_pitch_m6_m7 0.078
set pdn_cut_pitch_m8_m9 0.114
set pdn_m8_resistance   8.4e-3
set pdn_m9_resistance   8.9e-3
set pdn_bump_pitch      50.0
set pdn_bump_pad        16.0

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# The cells fill about a third of the core's free area. At 0.62 the placer
# packed them into the middle band, where the detailed router's first
# iteration left 500 to 1,000 violations in every 25 um square (run 7);
# 0.45 spreads them, with their padding, over most of the free area.
set place_density       0.45
set place_pad_left      1
set place_pad_right     1
set place_slew_margin   20
set place_cap_margin    20
set place_max_fanout    24
set place_setup_target  -59
set place_image_width   640
# The placement stage runs on one thread. At eight, one of six sessions on
# one floorplan (run 16, build B) wrote a database whose bytes differed from
# the other five in three record numbers, with the same DEF; two sessions at
# one thread gave one database, in 15 minutes against 19 at eight (Run
# Record, section 2.15.3).
set place_threads       1
