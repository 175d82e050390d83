# ============================================================================
# grt.tcl  Global route and repair on its parasitics
# ============================================================================

source [file join [file dirname [info script]] backend_common.tcl]
load_stage $build_dir/6_cts.odb

# The router finds the clock nets through the timer, so the SDC comes first.
read_built_sdc

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $grt_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

set congestion $build_dir/reports/grt_congestion.rpt
pin_access
report_to grt_route.txt {
    global_route -congestion_iterations $grt_iterations -congestion_report_file $congestion -verbose
}

# ----------------------------------------------------------------------------
# Repair on global-route parasitics
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
report_to grt_pre_repair.txt {
    report_tns -digits 1
    report_wns -digits 1
    report_worst_slack -min -digits 1
}

set_placement_padding -global -left $place_pad_left -right $place_pad_right
if {$grt_repair} {
    repair_design -slew_margin $place_slew_margin -cap_margin $place_cap_margin
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $congestion

    estimate_parasitics -global_routing
    repair_timing -setup -setup_margin $grt_setup_margin -repair_tns $grt_repair_tns -verbose
    repair_hold $grt_hold_margin
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $congestion
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# ASAP7's technology LEF has no antenna rules. The repair runs only where a
# layer carries one, so that a kit with rules is not passed over silently.
set antenna_layers 0
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer hasDefaultAntennaRule]} { incr antenna_layers }
}
if {$antenna_layers} {
    repair_antennas -iterations 5
    check_placement -verbose
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
write_summary grt
write_timing_reports grt

write_stage 7_grt
