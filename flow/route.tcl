# ============================================================================
# route.tcl  Detailed route
# ============================================================================

source [file join [file dirname [info script]] backend_common.tcl]
load_stage $build_dir/7_grt.odb

if {![grt::have_routes]} {
    error "route: 7_grt.odb holds no global route"
}

# ----------------------------------------------------------------------------
# Buffers that drive nothing
# ----------------------------------------------------------------------------
# A clock gate moved up its delay chain leaves the skipped buffers driving
# nothing, and the router stops at the first pin without a guide
# (DRT-0222). Each such buffer goes, and then the one that fed it.
set block [ord::get_db_block]
set removed 0
while {1} {
    set idle {}
    foreach inst [$block getInsts] {
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
            lappend idle [list $inst $net]
        }
    }
    if {![llength $idle]} break
    foreach entry $idle {
        lassign $entry inst net
        puts "route: [$inst getName] drives nothing, removed"
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} { odb::dbNet_destroy $net }
        incr removed
    }
}
puts "route: $removed buffers that drove nothing removed"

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
