# ============================================================================
# place.tcl  Timing-driven placement, repair and legalization
# ============================================================================

source [file join [file dirname [info script]] kit.tcl]

# Setup is repaired here at the slow corner alone. Hold is reported by the
# mode sessions and repaired after the clock tree.
set threads $place_threads
load_stage $build_dir/3_pdn.odb constraints/barrow_cp_flow.sdc slow

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
# Synthesis buffers are dropped, so that repair buffers by placement.
remove_buffers
buffer_ports -inputs -outputs

set_placement_padding -global -left $place_pad_left -right $place_pad_right
global_placement -timing_driven -density $place_density \
    -pad_left $place_pad_left -pad_right $place_pad_right

# ----------------------------------------------------------------------------
# Electrical and timing repair
# ----------------------------------------------------------------------------
# The kit's Liberty sets no fanout limit. This one makes repair build trees
# for the wide nets (scan_en, the synchronized resets, decoded selects).
set_max_fanout $place_max_fanout [current_design]

estimate_parasitics -placement
repair_design -slew_margin $place_slew_margin -cap_margin $place_cap_margin
repair_timing -setup -skip_last_gasp

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------
detailed_placement
optimize_mirroring

# Cells added by repair take their supplies from the rules of the grid.
global_connect

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set counts [dict create cells 0 ties 0 buffers 0 lvt 0 slvt 0]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[$master getType] eq "CORE_WELLTAP"} continue
    set name [$master getName]
    dict incr counts cells
    if {[string match TIE* $name]} { dict incr counts ties }
    if {[string match BUF* $name]} { dict incr counts buffers }
    if {[string match *_L $name]} { dict incr counts lvt }
    if {[string match *_SL $name]} { dict incr counts slvt }
    set cell_area [expr {$cell_area + $area}]
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set wns [sta::worst_slack -max -corner slow]

set report [open $build_dir/reports/place_summary.txt w]
puts $report [format "%-28s %10d" "cells without taps" [dict get $counts cells]]
puts $report [format "%-28s %10d" "tie cells" [dict get $counts ties]]
puts $report [format "%-28s %10d" "buffers" [dict get $counts buffers]]
puts $report [format "%-28s %10d" "LVT cells" [dict get $counts lvt]]
puts $report [format "%-28s %10d" "SLVT cells" [dict get $counts slvt]]
puts $report [format "%-28s %10.1f" "cell area (um2)" $cell_area]
puts $report [format "%-28s %10.1f" "utilization (%)" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $report [format "%-28s %10.1f  (target %s)" "setup WNS slow (ps)" $wns $place_setup_target]
puts $report [format "%-28s %10.1f" "setup TNS slow (ps)" [sta::total_negative_slack -max -corner slow]]
close $report

report_to place_paths.txt {
    report_checks -path_delay max -group_path_count 10 -fields {fanout capacitance slew} -digits 1
}

write_stage 4_place
write_def $build_dir/4_place.def
