# ============================================================================
# eco.tcl  Timing ECO on the routed database
# ============================================================================

source [file join [file dirname [info script]] backend_common.tcl]

# Two passes: the shift constraints first, whose one tester source times
# the crossings and the reset pins for hold, then the flow's own SDC for
# setup and the mission hold paths. Each pass routes its own changes.
set pass   $::env(FLOW_ECO_PASS)
set input  $::env(FLOW_ECO_INPUT)
set output $::env(FLOW_ECO_OUTPUT)
load_stage $build_dir/$input.odb

set block [ord::get_db_block]
set spef $build_dir/$output.spef
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $grt_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

proc timing_met {pass} {
    set hold [expr {[sta::worst_slack -min -corner slow] >= 0.0
                    && [sta::worst_slack -min -corner fast] >= 0.0}]
    if {$pass eq "shift"} { return $hold }
    return [expr {$hold && [sta::worst_slack -max -corner slow] >= 0.0
                  && [electrical_misses] == 0}]
}

# Pins over the slew or capacitance limit, at any corner.
proc electrical_misses {} {
    return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

# Master of every instance, and the pins of every signal net.
proc layout_state {} {
    global block
    set instances [dict create]
    foreach inst [$block getInsts] {
        dict set instances [$inst getName] [[$inst getMaster] getName]
    }
    set nets [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        dict set nets [$net getName] [lsort $pins]
    }
    return [list $instances $nets]
}

# ----------------------------------------------------------------------------
# Repair on the final stage's parasitics
# ----------------------------------------------------------------------------
# Extraction in this session would drop the router's patches from the
# database that is written below, so the input's SPEF is read instead.
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/$input.spef
}
if {$pass eq "shift"} {
    set ::clock_tree_built 1
    read_sdc constraints/barrow_cp_shift.sdc
} else {
    read_built_sdc
}
report_to ${output}_before.txt {
    report_tns -digits 1
    report_wns -digits 1
    report_worst_slack -min -digits 1
}

set repaired 0
file delete $build_dir/reports/${output}_unchanged
if {[timing_met $pass]} {
    # Nothing to repair: the database passes through unchanged, and the
    # marker lets make copy the input's GDS instead of streaming it again.
    puts "eco: $pass pass finds nothing to repair, $input passes through unchanged"
    set marker [open $build_dir/reports/${output}_unchanged w]
    puts $marker $input
    close $marker
} else {
    set repaired 1
    lassign [layout_state] instances_before nets_before

    remove_fillers
    global_route -start_incremental
    if {$pass ne "shift" && [electrical_misses] > 0} {
        puts "eco: [electrical_misses] pins over the slew or capacitance limit"
        repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
    }
    if {$pass ne "shift"} {
        repair_timing -setup -setup_margin $eco_setup_margin -repair_tns $eco_repair_tns -verbose
    }
    repair_hold $eco_hold_margin

    # Cells that repair left alone are locked through legalization, so only
    # new and resized cells move.
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set kept [expr {[dict exists $instances_before $name]
                        && [dict get $instances_before $name] eq [[$inst getMaster] getName]}]
        if {$kept && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        } elseif {!$kept} {
            lappend changed $inst
        }
    }
    set_placement_padding -global -left $place_pad_left -right $place_pad_right
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
    }

    # Nets on new or resized cells, and nets whose pins changed, lose their
    # wires and are routed again.
    set rewire [dict create]
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set rewire [$net getName] $net }
        }
    }
    set nets_after [lindex [layout_state] 1]
    dict for {name pins} $nets_after {
        if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
            dict set rewire $name [$block findNet $name]
        }
    }
    dict for {name net} $rewire {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    puts "eco: [llength $changed] new or resized cells, [dict size $rewire] nets routed again"

    # The router rips up every net of each window in its first three passes
    # whatever was changed, so this costs about as much as the whole route.
    global_route -end_incremental -congestion_report_file $build_dir/reports/${output}_congestion.rpt
    detailed_route \
        -output_drc $build_dir/reports/${output}_drc.rpt \
        -droute_end_iter $drt_end_iteration \
        -verbose 1
    set violations [drt::detailed_route_num_drvs]
    filler_placement $final_fillers
    global_connect
}

# ----------------------------------------------------------------------------
# ECO database, DEF and netlist
# ----------------------------------------------------------------------------
check_placement -verbose
if {![design_is_routed]} {
    error "eco: some nets are not routed"
}

write_stage $output
write_def $build_dir/$output.def
write_verilog -remove_cells [physical_only_masters] $build_dir/$output.v

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
read_extracted $spef
write_summary $output
write_timing_reports $output
set summary [open $build_dir/reports/${output}_summary.txt a]
puts $summary [format "%-30s %12s" "repaired" [expr {$repaired ? "yes" : "no, timing met"}]]
if {$repaired} {
    puts $summary [format "%-30s %12d" "router violations" $violations]
}
close $summary
