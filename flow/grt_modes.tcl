# ============================================================================
# grt_modes.tcl  Hold repair of the test modes before detailed routing
# ============================================================================

source [file join [file dirname [info script]] backend_common.tcl]
source [file join [file dirname [info script]] port_skew.tcl]

# One session for each mode, since an SDC whose port delays name a reference
# pin can't be replaced in a session. shift and capture time the chains,
# the reset pins and the ports against the one tester source, which the
# flow's own SDC doesn't, so their hold paths are repaired here. The last
# pass reads the flow's SDC again, repairs what the test-mode buffers moved
# and writes the stage's reports.
set mode   $::env(FLOW_GRT_MODE)
set input  $::env(FLOW_GRT_INPUT)
set output $::env(FLOW_GRT_OUTPUT)
load_stage $build_dir/$input.odb
# Repair sessions run on the repair thread count (settings, Global route).
set_thread_count $grt_repair_threads

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $grt_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
if {![grt::have_routes]} {
    error "grt_modes: $input.odb holds no global route"
}

# The mission modes' input paths carry the port hold margin, as in grt.tcl.
if {$mode in {flow bist}} {
    set ::port_hold_margin $grt_port_hold_margin
}
if {$mode eq "flow"} {
    read_built_sdc
} else {
    set ::clock_tree_built 1
    read_sdc constraints/barrow_cp_$mode.sdc
}
estimate_parasitics -global_routing
report_to ${output}_before.txt {
    report_tns -digits 1
    report_wns -digits 1
    report_worst_slack -min -digits 1
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
set congestion $build_dir/reports/grt_congestion.rpt
global_route -start_incremental
if {$mode eq "flow"} {
    repair_timing -setup -setup_margin $grt_setup_margin -repair_tns $grt_repair_tns -verbose
    repair_hold $grt_hold_margin
    repair_design -slew_margin $grt_slew_margin -cap_margin $grt_cap_margin
} else {
    repair_hold $grt_test_hold_margin
}
set_placement_padding -global -left $place_pad_left -right $place_pad_right
detailed_placement
global_route -end_incremental -congestion_report_file $congestion
check_placement -verbose

# The slew repair after the hold repair, and the new routes of the nets that
# both changed, take some hold paths under the margin again: run 22's last
# global route missed hold at FF by 13.7 ps from u_fetch.wr_data_q[23]_reg
# into u_ring_q1.u_sram, whose launching register has 613 ps of setup slack
# at SS on the routed database, and a second hold repair on that global
# route met it. So the last session repairs hold once more on its own
# routes.
if {$mode eq "flow"} {
    estimate_parasitics -global_routing
    global_route -start_incremental
    repair_hold $grt_hold_margin
    detailed_placement
    global_route -end_incremental -congestion_report_file $congestion
    check_placement -verbose
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
if {$mode eq "flow"} {
    write_summary grt
    write_timing_reports grt
    report_port_skew grt_port_skew.txt
    # Register clock pins over the specification's 60 ps, on the last
    # global route, at either corner: the slew that the route may raise.
    report_to grt_clock_slew.txt {
        set over 0
        foreach pin [sta::all_registers -clock_pins] {
            set slew [get_property $pin slew_max]
            if {$slew > 60.0} {
                puts [format "%-60s %6.1f ps  %s" [get_full_name $pin] $slew [get_full_name [get_nets -of_objects $pin]]]
                incr over
            }
        }
        puts "register clock pins over 60 ps on global-route parasitics: $over"
    }
} else {
    report_to ${output}_after.txt {
        report_tns -digits 1
        report_wns -digits 1
        report_worst_slack -min -digits 1
        report_checks -scenes fast -path_delay min -group_path_count 5 -digits 1
    }
}
write_stage $output
