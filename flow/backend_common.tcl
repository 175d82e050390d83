# ============================================================================
# backend_common.tcl  Shared steps of the backend stages
# ============================================================================

source [file join [file dirname [info script]] kit.tcl]
source [file join [file dirname [info script]] backend_settings.tcl]

set flow_sdc constraints/barrow_cp_flow.sdc

# make passes its own thread count, and experiments run with fewer.
if {[info exists ::env(FLOW_THREADS)]} {
    set threads $::env(FLOW_THREADS)
}

# ----------------------------------------------------------------------------
# Constraints after the tree
# ----------------------------------------------------------------------------
# The port budgets count from the mean clock arrival, so the SDC is read
# again once the tree exists and each budget gets its reference pin.
proc read_built_sdc {} {
    global flow_sdc
    set ::clock_tree_built 1
    read_sdc $flow_sdc
}

# ----------------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------------
# The delay cells are freed for hold repair alone, so that setup repair
# never picks them.
proc repair_hold {margin} {
    global hold_cells
    set cells [get_lib_cells [lmap name $hold_cells { string cat */ $name }]]
    unset_dont_use $cells
    repair_timing -hold -hold_margin $margin -verbose
    set_dont_use $cells
}

# ----------------------------------------------------------------------------
# Netlists without fill and taps
# ----------------------------------------------------------------------------
proc physical_only_masters {} {
    set names {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} { lappend names [$master getName] }
        }
    }
    return $names
}

# ----------------------------------------------------------------------------
# Parasitics from the routed wires
# ----------------------------------------------------------------------------
# The kit has one set of extraction rules, read at both corners.
proc read_extracted {spef} {
    global rcx_rules
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $spef
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}

# ----------------------------------------------------------------------------
# Stage summary
# ----------------------------------------------------------------------------
# Standard cells exclude taps, fill and decap. Hold buffers are the
# resizer's hold* instances. Clock buffers are the tree builder's and the
# delay chains at the roots.
proc cell_figures {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set figures [dict create cells 0 area 0.0 slvt 0 lvt 0 hold 0 hold_area 0.0 clock 0 clock_area 0.0]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        set name [$inst getName]
        dict incr figures cells
        dict set figures area [expr {[dict get $figures area] + $area}]
        if {[string match *_SL [$master getName]]} { dict incr figures slvt }
        if {[string match *_L [$master getName]]} { dict incr figures lvt }
        if {[string match hold* $name]} {
            dict incr figures hold
            dict set figures hold_area [expr {[dict get $figures hold_area] + $area}]
        }
        if {[regexp {^(clkbuf|clkload|delaybuf|clkdelay)} $name]} {
            dict incr figures clock
            dict set figures clock_area [expr {[dict get $figures clock_area] + $area}]
        }
    }
    return $figures
}

proc write_summary {stage} {
    global build_dir cts_reference_clock cts_balanced_clocks
    set cells [cell_figures]
    set total [dict get $cells cells]
    set area [dict get $cells area]
    set lines {}
    lappend lines [format "%-30s %12d" "cells (no taps or fill)" $total]
    lappend lines [format "%-30s %12.1f" "cell area (um2)" $area]
    lappend lines [format "%-30s %12d  %5.1f%%" "SLVT cells" [dict get $cells slvt] \
        [expr {100.0 * [dict get $cells slvt] / max($total, 1)}]]
    lappend lines [format "%-30s %12d  %5.1f%%" "LVT cells" [dict get $cells lvt] \
        [expr {100.0 * [dict get $cells lvt] / max($total, 1)}]]
    lappend lines [format "%-30s %12d  %5.2f%% of area" "hold buffers" [dict get $cells hold] \
        [expr {100.0 * [dict get $cells hold_area] / max($area, 1e-9)}]]
    lappend lines [format "%-30s %12d  %5.2f%% of area" "clock buffers" [dict get $cells clock] \
        [expr {100.0 * [dict get $cells clock_area] / max($area, 1e-9)}]]
    lappend lines [format "%-30s %12.1f" "setup WNS slow (ps)" [sta::worst_slack -max -corner slow]]
    lappend lines [format "%-30s %12.1f" "setup TNS slow (ps)" [sta::total_negative_slack -max -corner slow]]
    foreach corner {slow fast} {
        lappend lines [format "%-30s %12.1f" "hold WNS $corner (ps)" [sta::worst_slack -min -corner $corner]]
        lappend lines [format "%-30s %12.1f" "hold TNS $corner (ps)" [sta::total_negative_slack -min -corner $corner]]
    }
    foreach clock [concat $cts_reference_clock $cts_balanced_clocks] {
        lappend lines [format "%-30s %12.1f  %5.1f fast" "$clock mean arrival slow (ps)" \
            [mean_clock_arrival $clock slow] [mean_clock_arrival $clock fast]]
    }
    set summary [open $build_dir/reports/${stage}_summary.txt w]
    puts $summary [join $lines "\n"]
    close $summary
    puts "$stage:\n[join $lines "\n"]"
}

proc write_timing_reports {stage} {
    report_to ${stage}_paths.txt {
        report_checks -scenes slow -path_delay max -group_path_count 10 -fields {fanout capacitance slew} -digits 1
        foreach corner {slow fast} {
            report_checks -scenes $corner -path_delay min -group_path_count 5 -digits 1
        }
        report_clock_latency -scenes slow -digits 1
        report_check_types -max_slew -max_capacitance -max_fanout -violators
    }
}
