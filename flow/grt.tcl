# ============================================================================
# grt.tcl  Global route, clock balance and repair on its parasitics
# ============================================================================

source [file join [file dirname [info script]] backend_common.tcl]
source [file join [file dirname [info script]] port_skew.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]

# A session for each round of clock corrections, then one for the repairs.
# Each starts from a database and routes it whole: edits inside an
# incremental route stopped the next timing query with EST-0104 once a gate
# had moved up its chain, and a second full route in one session kept the
# old routes of the cells that legalization had moved (EST-0026).
set step   $::env(FLOW_GRT_STEP)
set input  $::env(FLOW_GRT_INPUT)
set output $::env(FLOW_GRT_OUTPUT)
file delete $build_dir/$output.odb
load_stage $build_dir/$input.odb

# The router finds the clock nets through the timer, so the SDC comes first.
# The input paths of core_clk carry the port hold margin (settings, Global
# route) on top of the hold margin of every path.
set ::port_hold_margin $grt_port_hold_margin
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
estimate_parasitics -global_routing
set over [report_port_skew $::env(FLOW_GRT_SKEW_REPORT)]

# ----------------------------------------------------------------------------
# Judging the round before
# ----------------------------------------------------------------------------
# Each round edits on the placement estimate and is judged here, on the
# global route of its result. A round that left more port registers over
# their limit than it found is undone: this session ends, and make runs it
# again from that round's own input. With that count equal, so is a round
# that left more clock pins over their slew limit, and with both equal, one
# that moved the worst port register further out beyond the spread margin.
# Port registers come first because their global-route offsets hold once
# routed, while most clock pins over 60 ps at SS here meet the limit at TT
# (run 18: 26 pins over here, none routed). In run 19 the rule that weighed
# both counts alike undid a clock round that took the intake registers from
# 542 over to 2, because it left 53 clock pins over instead of 32. The rounds of run 14 took the intake registers
# from +19.1 to +77.2 ps. A first form of this rule undid any round that
# moved the worst register beyond the margin, and in run 15 it undid the
# slew round (208 to 39 clock pins over 60 ps, worst register 48.7 to
# 57.8 ps), leaving every slow clock net unsplit. The clock pins counted
# are every sink's, the clock gates' included (clock_balance.tcl).
#
# A round that leaves more clock pins over the limit is still kept when it
# takes the slowest clock pin down by more than 1 ps: the routed slew at TT
# follows the slowest pins, not the count. In run 23 the last global route
# read 13 pins over 60 ps at SS; the eleven of them at 60.6 to 63.8 ps all
# met 60 ps at TT once routed, and the two at 71.9 and 72.2 ps read 67.9 and
# 68.1 ps and failed sign-off. Its second slew round, which split their net
# and left the slowest pin at 65.7 ps, had been undone because it left 18
# pins over instead of 13.
set slew_pins 0
set slowest 0.0
foreach pin [clock_sink_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > $grt_clock_slew} { incr slew_pins }
    set slowest [expr {max($slowest, $slew)}]
}
set worst 0.0
dict for {pin entry} [port_register_offsets] {
    set worst [expr {max($worst, abs([lindex $entry 0]))}]
}
set figures [dict create base $input over $over slew $slew_pins slowest [format %.1f $slowest] worst [format %.1f $worst]]
proc read_round {file} {
    set handle [open $file]
    set figures [dict create]
    foreach line [split [string trim [read $handle]] "\n"] { dict set figures {*}$line }
    close $handle
    return $figures
}
set round_file $build_dir/reports/grt_round_$output.txt
set handle [open $round_file w]
dict for {key value} $figures { puts $handle [format "%-8s %s" $key $value] }
close $handle
puts "grt: $input reads $over port registers over the limit, $slew_pins clock pins over $grt_clock_slew ps (slowest [format %.1f $slowest] ps), worst port register [format %.1f $worst] ps"

file delete $build_dir/reports/$output.undo
set previous [expr {[info exists ::env(FLOW_GRT_PREVIOUS)] ? $::env(FLOW_GRT_PREVIOUS) : ""}]
# The slew round and the gate round after it are judged as a pair: the
# splits move the arrivals below them and the core_clk mean, and the gate
# round is there to put the port gates back. Judged alone, the slew round of
# run 20 was undone for the 266 intake registers that it left late (538
# readings over), and its 211 clock pins over 60 ps at SS stayed. The gate
# round's session therefore passes the slew round's own input and figures
# on, and the next session judges the pair against them.
if {$previous ne "" && [info exists ::env(FLOW_GRT_CARRY)]} {
    file copy -force $build_dir/reports/grt_round_$previous.txt $round_file
    puts "grt: the round of $previous is judged with this one, against [dict get [read_round $round_file] base]"
    set previous ""
}
if {$previous ne ""} {
    set handle [open $build_dir/reports/grt_round_$previous.txt]
    set before [dict create]
    foreach line [split [string trim [read $handle]] "\n"] {
        dict set before {*}$line
    }
    close $handle
    foreach key {base over slew slowest worst} {
        if {![dict exists $before $key]} { error "grt: grt_round_$previous.txt has no $key" }
    }
    set worse [expr {$over > [dict get $before over]
                     || ($over == [dict get $before over] && $slew_pins > [dict get $before slew]
                         && $slowest > [dict get $before slowest] - 1.0)
                     || ($over == [dict get $before over] && $slew_pins == [dict get $before slew]
                         && $worst > [dict get $before worst] + 1.0 && $worst > $grt_spread_margin)}]
    if {$worse} {
        puts [format "grt: the round of %s is undone: %d port registers over, %d clock pins over (slowest %.1f ps), worst %.1f ps, against %d, %d (%.1f ps) and %.1f ps on %s" \
            $previous $over $slew_pins $slowest $worst [dict get $before over] [dict get $before slew] \
            [dict get $before slowest] [dict get $before worst] [dict get $before base]]
        set handle [open $build_dir/reports/$output.undo w]
        puts $handle [dict get $before base]
        close $handle
        exit
    }
}

# Changes to the placement go through an incremental route, so that the
# parasitics of the next step come from routes again.
proc reroute_changes {script} {
    global congestion place_pad_left place_pad_right grt_iterations
    global_route -start_incremental
    uplevel 1 $script
    set_placement_padding -global -left $place_pad_left -right $place_pad_right
    detailed_placement
    if {[catch {
        global_route -end_incremental -congestion_report_file $congestion
        estimate_parasitics -global_routing
    } message]} {
        puts "grt: incremental route stopped ($message), routing in full"
        global_route -congestion_iterations $grt_iterations -congestion_report_file $congestion
        estimate_parasitics -global_routing
    }
}

# ----------------------------------------------------------------------------
# Clock corrections
# ----------------------------------------------------------------------------
# Judged on global-route parasitics, which put the port registers within
# 20 ps of their routed arrival in run 8, where the placement estimate was
# up to 80 ps off. A round measures first and then makes every edit on the
# placement estimate. The second round corrects what the first one's
# wires moved.
if {$step eq "clock"} {
    set slow_nets [slow_clock_nets $grt_clock_slew]
    set offsets [port_register_offsets]
    set savings [chain_savings $offsets $grt_balance_threshold]
    estimate_parasitics -placement
    split_clock_nets $slow_nets $grt_clock_group_radius $grt_clock_split_buffer
    lift_split_buffers
    balance_port_gates $offsets $savings $grt_balance_step $grt_balance_threshold $grt_register_bound
    set_placement_padding -global -left $place_pad_left -right $place_pad_right
    detailed_placement
    write_stage $output
    exit
}

# The slew round runs three times: after the clock rounds, after the gate
# round for what the rounds before it left slow, since the moves of a
# balance round can hang a register on a long net that no later round
# measured (run 10 ended with 47 clock pins over 60 ps at TT), and once more
# for what the second round's splits and moves left slow (run 23).
# Nets that reach far from their driver are split too, whatever their
# slew reads here (clock_balance.tcl, far_clock_nets).
if {$step eq "slew"} {
    set slow_nets [slow_clock_nets $grt_clock_slew]
    set port_gates [dict create]
    dict for {pin entry} [port_register_offsets] { dict set port_gates [lindex $entry 1] 1 }
    set far_nets [far_clock_nets $grt_clock_far_distance $grt_clock_gate_far_distance $port_gates]
    puts "clock slew: [dict size $slow_nets] nets over $grt_clock_slew ps, [dict size $far_nets] with a register sink over $grt_clock_far_distance um or a gate over $grt_clock_gate_far_distance um from the driver"
    set split_nets [dict merge $slow_nets $far_nets]
    estimate_parasitics -placement
    split_clock_nets $split_nets $grt_clock_group_radius $grt_clock_split_buffer $grt_clock_far_distance \
        $grt_clock_gate_far_distance $slow_nets $grt_clock_slow_lone_distance
    lift_split_buffers
    set_placement_padding -global -left $place_pad_left -right $place_pad_right
    detailed_placement
    write_stage $output
    exit
}

# The last round moves clock gates only, for what the splits moved: in the
# first try of run 11 the fetch intake registers came 20 ps later after the
# second round's splits, up to 61 ps after the mean at FF. Single registers
# stay where they are, so that no register is hung on a net that no round
# measures for slew.
#
# A late gate whose nearest move up its chain would leave it more than the
# threshold off is not moved up. In run 20 the fill gate, +45.9 ps late and
# fed straight from a leaf buffer 74 um away, skipped that buffer for a
# measured 81 ps and came out at -64.4 ps. Where the gate's own output
# runs into a line of delay buffers that each drive only the next, as the
# fill gate's eight do, the line's first buffers are skipped instead: each
# is a short wire and about 18 ps at SS, so the estimate holds. Only the
# registers below that line move.
proc chain_below {gate} {
    # The longest line that starts at a buffer on the gate's output net
    set longest {}
    set gclk_net [[[[ord::get_db_block] findInst $gate] findITerm GCLK] getNet]
    foreach first [$gclk_net getITerms] {
        if {![$first isInputSignal]} continue
        set buffer [$first getInst]
        set chain {}
        while {[string match BUF* [[$buffer getMaster] getName]]} {
            lappend chain $buffer
            set net [[$buffer findITerm Y] getNet]
            if {[llength [$net getITerms]] != 2} break
            set next ""
            foreach term [$net getITerms] {
                if {[$term isInputSignal]} { set next [$term getInst] }
            }
            if {$next eq ""} break
            set buffer $next
        }
        if {[llength $chain] > [llength $longest]} { set longest $chain }
    }
    return $longest
}

proc balance_below {offsets savings threshold_ps} {
    set kept [dict create]
    set below {}
    foreach {gate average} [gate_averages $offsets] {
        if {$average <= $threshold_ps || ![dict exists $savings $gate]} continue
        set best $average
        foreach saved [dict get $savings $gate] {
            if {abs($average - $saved) < abs($best)} { set best [expr {$average - $saved}] }
        }
        if {abs($best) > $threshold_ps} { lappend below $gate $average }
    }
    dict for {pin entry} $offsets {
        if {[lindex $entry 1] ni [dict keys $below]} { dict set kept $pin $entry }
    }
    # Savings below each such gate, measured before any edit
    set plans {}
    foreach {gate average} $below {
        set chain [chain_below $gate]
        set base [clock_pin_arrival $gate/GCLK]
        set count 0
        set best $average
        set index 0
        foreach buffer $chain {
            incr index
            if {$index == [llength $chain]} break
            set saved [expr {[clock_pin_arrival [$buffer getName]/Y] - $base}]
            if {abs($average - $saved) < abs($best)} {
                set best [expr {$average - $saved}]
                set count $index
            }
        }
        lappend plans $gate $average $chain $count $best
    }
    return [list $kept $plans]
}

proc skip_below {plans} {
    set moved 0
    foreach {gate average chain count best} $plans {
        if {$count == 0} {
            puts [format "clock balance: %s %+.1f ps left as it is, no move up its chain within the threshold and no line below it to skip" $gate $average]
            continue
        }
        # The gate's output takes the input of buffer count + 1, and the
        # skipped buffers are removed.
        set next [lindex $chain $count]
        move_pin [$next getName]/A $gate/GCLK
        foreach buffer [lrange $chain 0 [expr {$count - 1}]] {
            set net_name [[[$buffer findITerm Y] getNet] getName]
            delete_instance [sta::find_instance [$buffer getName]]
            delete_net [sta::find_net $net_name]
        }
        estimate_parasitics -placement
        puts [format "clock balance: %s %+.1f ps, %d buffers of the line below it skipped, %+.1f ps left" $gate $average $count $best]
        incr moved
    }
    return $moved
}

if {$step eq "balance"} {
    set offsets [port_register_offsets]
    set savings [chain_savings $offsets $grt_balance_threshold]
    lassign [balance_below $offsets $savings $grt_balance_threshold] offsets plans
    estimate_parasitics -placement
    skip_below $plans
    balance_port_gates $offsets $savings $grt_balance_step $grt_balance_threshold \
        [expr {0.05 * [get_property [get_clocks core_clk] period]}]
    set_placement_padding -global -left $place_pad_left -right $place_pad_right
    detailed_placement
    write_stage $output
    exit
}

report_to grt_pre_repair.txt {
    report_tns -digits 1
    report_wns -digits 1
    report_worst_slack -min -digits 1
}

# ----------------------------------------------------------------------------
# Repair on global-route parasitics
# ----------------------------------------------------------------------------
# The margins cover what detailed routing takes (settings, Global route).
# The session runs on the repair thread count from here (settings, Global
# route), the full route above at the flow's.
set_thread_count $grt_repair_threads
reroute_changes {
    repair_design -slew_margin $grt_slew_margin -cap_margin $grt_cap_margin
}
reroute_changes {
    repair_timing -setup -setup_margin $grt_setup_margin -repair_tns $grt_repair_tns -verbose
    repair_hold $grt_hold_margin
}
# Hold buffers on long nets can break the slew limit that the repair
# before them met.
reroute_changes {
    repair_design -slew_margin $grt_slew_margin -cap_margin $grt_cap_margin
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
write_summary grt_func
write_timing_reports grt_func

write_stage $output
