# ============================================================================
# timing.tcl  Constraint checks and slack of one mode
# ============================================================================

source [file join [file dirname [info script]] kit.tcl]

set mode $::env(FLOW_MODE)
set checkpoint [expr {[info exists ::env(FLOW_CHECKPOINT)] ? $::env(FLOW_CHECKPOINT) : "$build_dir/4_place.odb"}]

# Every object that an SDC command fails to find is recorded, so that a
# constraint matching nothing stops the flow instead of passing silently.
set unmatched {}
rename ::sta::sta_warn ::sta::sta_warn_unchecked
proc ::sta::sta_warn {id message} {
    if {[string match "*not found*" $message]} { lappend ::unmatched "STA-$id $message" }
    ::sta::sta_warn_unchecked $id $message
}

load_stage $checkpoint constraints/barrow_cp_$mode.sdc
estimate_parasitics -placement

# OpenSTA passes no rising edge through an ICG whose ENA or SE is held at 1
# by case analysis, which leaves the registers behind it unclocked (the BIST
# mode opens the lane gates). Each such gate's output gets a combinational
# generated clock here, in this report only, so that those registers are
# timed. The ICG's own delay is then missing from their latency.
set held_gates 0
foreach gate [get_cells -quiet -filter "ref_name =~ ICG*" *] {
    set name [get_full_name $gate]
    set enable [sta::pin_sim_logic_value [get_pins $name/ENA]]
    set test [sta::pin_sim_logic_value [get_pins $name/SE]]
    if {$enable ne "1" && $test ne "1"} continue
    incr held_gates
    set master [get_property [get_pins $name/CLK] clocks]
    create_generated_clock -name held_gate_$held_gates -combinational \
        -source [get_pins $name/CLK] -master_clock $master [get_pins $name/GCLK]
    set_clock_uncertainty -setup 35 [get_clocks held_gate_$held_gates]
    set_clock_uncertainty -hold  8  [get_clocks held_gate_$held_gates]
}

# ----------------------------------------------------------------------------
# Constraint checks
# ----------------------------------------------------------------------------
sta::redirect_string_begin
check_setup -verbose
set setup_problems [string trim [sta::redirect_string_end]]

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
set figures [dict create \
    setup_wns [sta::worst_slack -max -corner slow] \
    setup_tns [sta::total_negative_slack -max -corner slow] \
    hold_wns  [sta::worst_slack -min -corner fast] \
    hold_tns  [sta::total_negative_slack -min -corner fast]]

report_to timing_$mode.txt {
    report_checks -scenes slow -path_delay max -sort_by_slack -group_path_count 20 -fields {fanout capacitance slew} -digits 1
    report_checks -scenes fast -path_delay min -sort_by_slack -group_path_count 10 -digits 1
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}

set summary [open $build_dir/reports/timing_$mode.summary w]
puts $summary [format "%-8s held clock gates %d" $mode $held_gates]
puts $summary [format "%-8s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps  TNS %10.1f ps" $mode \
    [dict get $figures setup_wns] [dict get $figures setup_tns] [dict get $figures hold_wns] [dict get $figures hold_tns]]
close $summary

set failed 0
if {[llength $unmatched]} {
    puts "timing: $mode: constraints that match nothing:\n  [join $unmatched "\n  "]"
    set failed 1
}
if {$setup_problems ne ""} {
    puts "timing: $mode: check_setup:\n$setup_problems"
    set failed 1
}
if {$failed} {
    exit 1
}
