# ============================================================================
# route.tcl  Detailed route
# ============================================================================

source [file join [file dirname [info script]] backend_common.tcl]
load_stage $build_dir/7_grt.odb

if {![grt::have_routes]} {
    error "route: 7_grt.odb holds no global route"
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
# The markers of every iteration are kept, since the first iterations
# decide the route's run time.
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route \
    -output_drc $build_dir/reports/route_drc.rpt \
    -drc_report_iter_step 1 \
    -droute_end_iter $drt_end_iteration \
    -verbose 1
set violations [drt::detailed_route_num_drvs]

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check_antennas -report_file $build_dir/reports/route_antennas.txt
set routed [design_is_routed -verbose]

set summary [open $build_dir/reports/route_summary.txt w]
puts $summary [format "%-30s %12d" "router violations" $violations]
puts $summary [format "%-30s %12s" "all nets routed" [expr {$routed ? "yes" : "no"}]]
close $summary

write_stage 8_route

if {!$routed} {
    error "route: some nets are not routed"
}
